// SRAM word fetch

module hdr_word_fetch #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic                   request_word_end,
  input  logic                   request_line_end,
  input  logic                   consume_valid,
  input  logic [1:0]             consume_phase,
  input  logic [127:0]           read_data,
  output logic                   read_request,
  output logic [7:0]             address,
  output logic [LANES-1:0][31:0] fields
);

  logic       gated_clk;
  logic [7:0] word_index;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Request the next word on the last group of the current one
  // The last group of a line fetches word 0 of the next line, which is then held through the
  // tail and any idle slots, because no other read is issued until the next line starts.
  assign read_request = advance & request_word_end;
  assign address = request_line_end ? 8'd0 : word_index + 8'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      word_index <= '0;
    end else if (request_word_end) begin
      word_index <= address;
    end
  end

  if (LANES == 1) begin : g_single

    // Hold columns 1 to 3
    // The next read lands four advances after this one, so the captured word is still valid
    // when its first column is taken, and the rest is copied then.
    logic          hold_clk;
    logic [127:32] held;

    hdr_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (advance & consume_valid & (consume_phase == 2'd0)),
      .test_enable(test_enable),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= read_data[127:32];
    end

    always_comb begin
      case (consume_phase)
        2'd0:    fields[0] = read_data[31:0];
        2'd1:    fields[0] = held[63:32];
        2'd2:    fields[0] = held[95:64];
        default: fields[0] = held[127:96];
      endcase
    end

  end else begin : g_double

    // Track reads in flight
    // With two groups a word, the next read's capture can overwrite read_data during a stall
    // before the word is used. Each read is therefore copied into one of two entries three
    // cycles after its request, whatever the advance does, and the entries alternate per read.
    logic       capture_clk;
    logic [2:0] pending;
    logic [2:0] pending_entry;
    logic       read_entry;

    hdr_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_request | (|pending) | reset),
      .test_enable(test_enable),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (reset) begin
        pending <= '0;
      end else begin
        pending <= {pending[1:0], read_request};
      end
      pending_entry <= {pending_entry[1:0], read_entry};
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        read_entry <= 1'b0;
      end else if (request_word_end) begin
        read_entry <= ~read_entry;
      end
    end

    // Copy each word into its entry
    logic [1:0][127:0] entry;

    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic         entry_clk;
      logic [127:0] stored;

      hdr_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (pending[2] & (pending_entry[2] == 1'(index))),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= read_data;
      end

      assign entry[index] = stored;
    end

    // Select the word in use
    // One more read has always been issued since the word in use, so it sits in the entry
    // that the next read will take. In the cycle of its own capture it is read directly.
    logic [127:0] word;

    assign word = (pending[2] && pending_entry[2] == read_entry) ? read_data : entry[read_entry];
    assign fields = consume_phase[0] ? word[127:64] : word[63:0];

  end

endmodule
