// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;
  localparam int FILL_MARGIN = 16;
  localparam int MAX_CYCLES = 1 << 14;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold every functional input low, and the resets asserted
  whitchurch_hdr dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (1'b0),
    .lite_rst_n     (1'b0),
    .s_axis_tdata   (24'd0),
    .s_axis_tuser   (2'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int scan_flops;
  int longest;
  int fill;
  int cycles;
  logic [CHAINS-1:0] driven[MAX_CYCLES];
  logic [CHAINS-1:0] observed[MAX_CYCLES];

  // Build one pattern for each chain
  // Each chain gets its own xorshift seed, so that a chain fed from the wrong scan_in is caught.
  // After the fill of zeros the pattern opens with 1 then 0, so the first two bits give a rising
  // and a falling edge and the rising one marks where the pattern starts.
  task automatic make_patterns();
    logic [31:0] state[CHAINS];
    for (int c = 0; c < CHAINS; c++) state[c] = 32'h9e37_79b9 ^ (32'h0101_0101 * (c + 1));
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k < fill) begin
          driven[k][c] = 1'b0;
        end else if (k == fill) begin
          driven[k][c] = 1'b1;
        end else if (k == fill + 1) begin
          driven[k][c] = 1'b0;
        end else begin
          state[c] ^= state[c] << 13;
          state[c] ^= state[c] >> 17;
          state[c] ^= state[c] << 5;
          driven[k][c] = state[c][0];
        end
      end
    end
  endtask

  // Pulse both clocks together, as the tester does in shift
  task automatic shift_cycle(input int k);
    scan_in = driven[k];
    #(HALF_PERIOD / 2.0);
    clk = 1'b1;
    lite_clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    lite_clk = 1'b0;
    #(HALF_PERIOD / 2.0);
    observed[k] = scan_out;
  endtask

  int failures = 0;
  int total_length = 0;

  // Judge one chain from what its scan_out showed
  task automatic judge_chain(input int c);
    logic filled;
    int flip;
    int length;
    int misses;
    int unknowns;
    int first_miss;
    int compared;
    string verdict;

    filled = observed[fill - 1][c];
    flip = -1;
    for (int k = fill; k < cycles && flip < 0; k++) begin
      if (observed[k][c] !== filled) flip = k;
    end

    if ($isunknown(filled)) begin
      $display("  chain %2d  length    -  FAIL  scan_out unknown after %0d cycles of fill", c, fill);
      failures++;
      return;
    end
    if (flip < 0) begin
      $display("  chain %2d  length    -  FAIL  pattern never reached scan_out in %0d cycles", c, cycles);
      failures++;
      return;
    end
    if ($isunknown(observed[flip][c])) begin
      $display("  chain %2d  length    -  FAIL  scan_out unknown at cycle %0d", c, flip);
      failures++;
      return;
    end

    // The marker entered at cycle fill and shows after the edge of cycle fill + length - 1
    length = flip - fill + 1;
    total_length += length;
    misses = 0;
    unknowns = 0;
    first_miss = -1;
    compared = cycles - flip;
    for (int k = flip; k < cycles; k++) begin
      logic expected;
      expected = driven[k - length + 1][c] ^ length[0];
      if ($isunknown(observed[k][c])) begin
        unknowns++;
        if (first_miss < 0) first_miss = k;
      end else if (observed[k][c] !== expected) begin
        misses++;
        if (first_miss < 0) first_miss = k;
      end
    end

    // Every scan flop inverts, so the fill must come out inverted exactly when the length is odd
    if (filled !== length[0]) begin
      verdict = $sformatf("FAIL  parity: fill of 0 shows as %b after %0d flops", filled, length);
      failures++;
    end else if (compared < length) begin
      verdict = $sformatf("FAIL  only %0d bits compared, fewer than the length", compared);
      failures++;
    end else if (misses + unknowns > 0) begin
      verdict = $sformatf("FAIL  %0d misses, %0d unknown, first at cycle %0d", misses, unknowns, first_miss);
      failures++;
    end else begin
      verdict = $sformatf("pass  %0d bits compared", compared);
    end
    $display("  chain %2d  length %4d  %s  %s", c, length, length[0] ? "inverting    " : "non-inverting", verdict);
  endtask

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN SHIFT FAIL: +scan_flops=N (the netlist's scan flop count) is required");
      $fatal(1);
    end

    // Size the run from the flop count
    // The fill must outlast the longest chain, so it gets a margin over an even split.
    longest = (scan_flops + CHAINS - 1) / CHAINS;
    fill = longest + FILL_MARGIN;
    cycles = fill + 2 * longest + FILL_MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    make_patterns();
    $display("%0d scan flops in %0d chains, %0d cycles of fill and %0d in all", scan_flops, CHAINS, fill, cycles);

    // Enter shift with both clocks low, so the clock gates open
    scan_en = 1'b1;
    #(4 * HALF_PERIOD);

    // Shift the fill and the patterns
    for (int k = 0; k < cycles; k++) begin
      shift_cycle(k);
      if (k == fill - 1) $display("fill done at cycle %0d, shifting the patterns", k + 1);
      else if ((k + 1) % 500 == 0) $display("cycle %0d of %0d", k + 1, cycles);
    end

    // Judge each chain
    $display("chain results");
    for (int c = 0; c < CHAINS; c++) judge_chain(c);

    if (failures == 0 && total_length != scan_flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total_length, scan_flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total_length);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
      $fatal(1);
    end
  end

endmodule
