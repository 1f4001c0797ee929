// SRAM wrapper
module hdr_sram (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         read_request,
  input  logic         write_request,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         capture_pending;
  logic         write_clk;
  logic         capture_clk;

  // Check request exclusion
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_request && write_request));
    end
  end

  // Register macro controls
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      chip_enable <= read_request | write_request;
      capture_pending <= chip_enable & ~write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= write_request;
  end

  always_ff @(posedge clk) begin
    if (read_request | write_request) begin
      macro_address <= address;
    end
  end

  // Register write data
  hdr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_request),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_data <= write_data;
  end

  fakeram_256x128 u_macro (
    .rd_out (macro_read_data),
    .addr_in(macro_address),
    .we_in  (write_enable),
    .wd_in  (macro_write_data),
    .clk    (clk),
    .ce_in  (chip_enable)
  );

  // Capture read word
  // The capture follows the issued read alone, not any advance, because the
  // macro output turns unknown after the next edge with the chip enable low.
  hdr_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_pending),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
