// Whitchurch-HDR four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int MAX_REPORTS = 20;

  localparam logic [7:0] CONFIG = 8'h18;

  // Ports
  // Every input is driven from time 0, so that the unknowns seen are the design's own.
  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic [0:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  whitchurch_hdr dut (
    .clk           (clk),
    .lite_clk      (lite_clk),
    .rst_n         (rst_n),
    .lite_rst_n    (lite_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // lite_clk toggles on every rising edge of clk, so the two rise together.
  always begin
    #0.5 clk = 1'b1;
    lite_clk = ~lite_clk;
    #0.5 clk = 1'b0;
  end

  // Control outputs
  localparam int OUTPUTS = 13;

  function automatic string output_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tuser";
      3: return "m_axis_tlast";
      4: return "s_axil_awready";
      5: return "s_axil_wready";
      6: return "s_axil_bvalid";
      7: return "s_axil_bresp";
      8: return "s_axil_arready";
      9: return "s_axil_rvalid";
      10: return "s_axil_rresp";
      11: return "scan_out";
      default: return "s_axil_rdata while rvalid is high";
    endcase
  endfunction

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tuser);
    unknown[3] = $isunknown(m_axis_tlast);
    unknown[4] = $isunknown(s_axil_awready);
    unknown[5] = $isunknown(s_axil_wready);
    unknown[6] = $isunknown(s_axil_bvalid);
    unknown[7] = $isunknown(s_axil_bresp);
    unknown[8] = $isunknown(s_axil_arready);
    unknown[9] = $isunknown(s_axil_rvalid);
    unknown[10] = $isunknown(s_axil_rresp);
    unknown[11] = $isunknown(scan_out);
    unknown[12] = s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata);
    return unknown;
  endfunction

  // Sample before each rising edge of clk
  int cycle = 0;
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int unknown_count[OUTPUTS];
  int first_unknown[OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] unknown;
    if (checking) begin
      samples++;
      unknown = unknown_outputs();
      if (unknown != '0) unknown_samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) first_unknown[index] = cycle;
          if (unknown_samples <= MAX_REPORTS && unknown_count[index] < 3) begin
            $display("  cycle %0d: %s is unknown", cycle, output_name(index));
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // Wait a number of clk cycles, to the falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for the falling edge of clk just ahead of a rising edge of lite_clk
  task automatic next_lite_edge();
    @(negedge clk);
    while (lite_clk !== 1'b0) @(negedge clk);
  endtask

  // Read one register
  // The channel is driven and sampled on falling edges of clk, half a cycle clear of every lite_clk edge.
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit done);
    int waited;
    done = 1'b0;
    next_lite_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_lite_edge();
      waited++;
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    if (waited >= HANDSHAKE_LIMIT) return;

    s_axil_rready = 1'b1;
    waited = 0;
    next_lite_edge();
    while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_lite_edge();
      waited++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 1'b0;
    done = waited < HANDSHAKE_LIMIT;
  endtask

  // Stimulus
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_done;
  int          failures = 0;

  int reset_cycles = 32;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("four-state: both resets low for %0d clk cycles, every register unknown", reset_cycles);
    wait_cycles(reset_cycles);

    // Release both resets together
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at cycle %0d", cycle);

    wait_cycles(IDLE_CYCLES);
    $display("four-state: %0d idle cycles sampled, %0d with an unknown output", samples, unknown_samples);

    // Read CONFIG
    read_register(CONFIG, read_data, read_response, read_done);
    if (!read_done) begin
      $display("four-state: the read of CONFIG did not complete within %0d lite_clk cycles", HANDSHAKE_LIMIT);
      failures++;
    end else begin
      $display("four-state: CONFIG read as 0x%08h, response %b", read_data, read_response);
      if ($isunknown(read_data) || $isunknown(read_response)) failures++;
    end

    wait_cycles(TAIL_CYCLES);

    // Report
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("four-state: %s unknown in %0d of %0d samples, first at cycle %0d", output_name(index),
                 unknown_count[index], samples, first_unknown[index]);
      end
    end
    $display("four-state: %0d cycles sampled after release, %0d with an unknown control output", samples,
             unknown_samples);
    if (unknown_samples == 0 && failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1);
  end

endmodule
