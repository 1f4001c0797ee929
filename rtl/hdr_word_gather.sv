// SRAM word gather

module hdr_word_gather #(
  parameter int LANES = 1,
  parameter int LAG = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic                   word_end,
  input  logic                   line_end,
  input  logic [LANES-1:0][31:0] fields,
  output logic                   write_request,
  output logic [7:0]             address,
  output logic [127:0]           write_data
);

  localparam int GROUPS = 4 / LANES;
  localparam int STAGES = LAG + GROUPS - 1;

  logic gated_clk;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Keep the groups of the word
  logic [STAGES:0][LANES-1:0][31:0] history;
  logic [STAGES:1][LANES-1:0][31:0] history_stages;

  always_ff @(posedge gated_clk) begin
    history_stages[1] <= fields;
    for (int stage = 2; stage <= STAGES; stage++) begin
      history_stages[stage] <= history_stages[stage - 1];
    end
  end

  assign history = {history_stages, fields};

  for (genvar phase = 0; phase < GROUPS; phase++) begin : g_phase
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign write_data[32 * (phase * LANES + lane) +: 32] = history[LAG + GROUPS - 1 - phase][lane];
    end
  end

  // Delay the word end by the lag
  logic write_now;
  logic line_now;

  if (LAG == 0) begin : g_direct
    assign write_now = word_end;
    assign line_now = line_end;
  end else begin : g_lagged
    logic [LAG:1] word_end_stages;
    logic [LAG:1] line_end_stages;

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        word_end_stages <= '0;
      end else begin
        word_end_stages <= LAG'({word_end_stages, word_end});
      end
      line_end_stages <= LAG'({line_end_stages, line_end});
    end

    assign write_now = word_end_stages[LAG];
    assign line_now = line_end_stages[LAG];
  end

  // Write the word and step the address
  assign write_request = advance & write_now;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      address <= '0;
    end else if (write_now) begin
      address <= line_now ? 8'd0 : address + 8'd1;
    end
  end

endmodule
