// Guided filter reciprocal

module hdr_reciprocal
  import hdr_filter_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        test_enable,
  input  logic [31:0] denominator,
  output logic [4:0]  exponent,
  output logic [15:0] reciprocal
);

  logic gated_clk;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Leading-one detect and normalise
  logic [4:0]  leading_zeros;
  logic [31:0] normalised;

  always_comb begin
    normalised = denominator;
    for (int level = 4; level >= 0; level--) begin
      leading_zeros[level] = ~|(normalised >> (32 - (1 << level)));
      if (leading_zeros[level]) begin
        normalised = normalised << (1 << level);
      end
    end
  end

  logic       zero_1;
  logic [5:0] seed_index_1;
  logic [8:0] mantissa_low_1;

  always_ff @(posedge gated_clk) begin
    exponent <= ~leading_zeros;
    zero_1 <= ~normalised[31];
    seed_index_1 <= normalised[30:25];
    mantissa_low_1 <= normalised[24:16];
  end

  // Look up the seed
  // A zero denominator takes seed 65535 and base 0, so the Newton step below returns 65535 for it.
  logic [15:0] seed_2;
  logic [14:0] newton_base_2;
  logic [8:0]  mantissa_low_2;

  always_ff @(posedge gated_clk) begin
    seed_2 <= zero_1 ? 16'hFFFF : SEED[seed_index_1];
    newton_base_2 <= zero_1 ? 15'd0 : NEWTON_BASE[seed_index_1];
    mantissa_low_2 <= mantissa_low_1;
  end

  // Form the Newton correction
  // corr >> 16 is 2^15 + correction, and correction stays within -254 .. 254 for every mantissa.
  logic        [24:0] mantissa_product;
  logic signed [25:0] correction_full;
  logic [15:0]        seed_3;
  logic signed [8:0]  correction_3;

  assign mantissa_product = mantissa_low_2 * seed_2;
  assign correction_full = $signed({2'b00, newton_base_2, 9'd0}) - $signed({1'b0, mantissa_product});

  always_ff @(posedge gated_clk) begin
    seed_3 <= seed_2;
    correction_3 <= correction_full[24:16];
  end

  // Apply the Newton step
  // The result stays within 32767 .. 65532 for a nonzero denominator, so the limit at 65535 is left out.
  logic signed [31:0] step;

  assign step = $signed({1'b0, seed_3, 15'd0}) + $signed({1'b0, seed_3}) * correction_3;

  always_ff @(posedge gated_clk) begin
    reciprocal <= step[30:15];
  end

endmodule
