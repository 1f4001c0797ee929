// Advance delay line

module hdr_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      advance,
  input  logic                      test_enable,
  input  logic [WIDTH-1:0]          data_in,
  output logic [DEPTH:0][WIDTH-1:0] taps
);

  logic                      gated_clk;
  logic [DEPTH:1][WIDTH-1:0] stages;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Shift one stage per advance
  always_ff @(posedge gated_clk) begin
    if (CLEAR && reset) begin
      stages <= '0;
    end else begin
      stages[1] <= data_in;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        stages[stage] <= stages[stage - 1];
      end
    end
  end

  assign taps = {stages, data_in};

endmodule
