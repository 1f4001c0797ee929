// Guided filter coefficients

module hdr_guided_filter
  import hdr_filter_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        advance,
  input  logic                        test_enable,
  input  logic [15:0]                 epsilon,
  input  logic [LANES-1:0][4:0][11:0] column_guide,
  input  logic [LANES-1:0][4:0][11:0] column_input,
  input  logic [LANES-1:0]            column_first,
  input  logic [LANES-1:0]            column_last,
  output logic [LANES-1:0][15:0]      coeff_a,
  output logic [LANES-1:0][15:0]      coeff_b
);

  localparam int LOOKAHEAD = window_lookahead(LANES);
  localparam int COLUMNS = LANES * (2 * LOOKAHEAD + 1);

  typedef struct packed {
    logic [14:0] i;
    logic [14:0] p;
    logic [26:0] ii;
    logic [26:0] ip;
    logic        first;
    logic        last;
  } column_t;

  logic gated_clk;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Scale epsilon
  // 625 = 5^4, so four registered steps of x + 4x each hold one adder. EPSILON is loaded once per frame
  // and the first variance that uses it is more than four advances behind the load.
  logic [18:0] epsilon_5;
  logic [20:0] epsilon_25;
  logic [23:0] epsilon_125;
  logic [25:0] epsilon_scaled;

  always_ff @(posedge gated_clk) begin
    epsilon_5 <= 19'(epsilon) + {epsilon, 2'b00};
    epsilon_25 <= 21'(epsilon_5) + {epsilon_5, 2'b00};
    epsilon_125 <= 24'(epsilon_25) + {epsilon_25, 2'b00};
    epsilon_scaled <= 26'(epsilon_125) + {epsilon_125, 2'b00};
  end

  // Multiply the rows of each new column
  logic [LANES-1:0][4:0][23:0] row_ii;
  logic [LANES-1:0][4:0][23:0] row_ip;
  logic [LANES-1:0][14:0]      row_sum_i;
  logic [LANES-1:0][14:0]      row_sum_p;
  logic [LANES-1:0]            first_1;
  logic [LANES-1:0]            last_1;

  // Only lane 0 can hold x = 0 and only the last lane x = W-1, because W is a multiple of LANES.
  // Dropping the other flags removes mirror multiplexers at LANES = 2.
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 5; row++) begin
        row_ii[lane][row] <= square12(column_guide[lane][row]);
        row_ip[lane][row] <= column_guide[lane][row] * column_input[lane][row];
      end
      row_sum_i[lane] <= column_guide[lane][0] + column_guide[lane][1] + column_guide[lane][2]
                         + column_guide[lane][3] + column_guide[lane][4];
      row_sum_p[lane] <= column_input[lane][0] + column_input[lane][1] + column_input[lane][2]
                         + column_input[lane][3] + column_input[lane][4];
      first_1[lane] <= column_first[lane] & (lane == 0);
      last_1[lane] <= column_last[lane] & (lane == LANES - 1);
    end
  end

  // Sum the columns and shift them in
  column_t [LANES-1:0]   column_new;
  column_t [COLUMNS-1:0] columns;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_new[lane].i = row_sum_i[lane];
      column_new[lane].p = row_sum_p[lane];
      column_new[lane].ii = row_ii[lane][0] + row_ii[lane][1] + row_ii[lane][2] + row_ii[lane][3]
                            + row_ii[lane][4];
      column_new[lane].ip = row_ip[lane][0] + row_ip[lane][1] + row_ip[lane][2] + row_ip[lane][3]
                            + row_ip[lane][4];
      column_new[lane].first = first_1[lane];
      column_new[lane].last = last_1[lane];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < COLUMNS - LANES; k++) begin
      columns[k] <= columns[k + LANES];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      columns[COLUMNS - LANES + lane] <= column_new[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int CENTRE = LANES * LOOKAHEAD + lane;

    // Pick the five window columns, mirrored at the line ends
    column_t [4:0] tap;

    always_comb begin
      tap[0] = columns[CENTRE].first ? columns[CENTRE + 2]
             : columns[CENTRE - 1].first ? columns[CENTRE] : columns[CENTRE - 2];
      tap[1] = columns[CENTRE].first ? columns[CENTRE + 1] : columns[CENTRE - 1];
      tap[2] = columns[CENTRE];
      tap[3] = columns[CENTRE].last ? columns[CENTRE - 1] : columns[CENTRE + 1];
      tap[4] = columns[CENTRE].last ? columns[CENTRE - 2]
             : columns[CENTRE + 1].last ? columns[CENTRE] : columns[CENTRE + 2];
    end

    // Sum the window
    logic [11:3][16:0] sum_i;
    logic [12:3][16:0] sum_p;
    logic [28:0]       sum_ii_3;
    logic [28:0]       sum_ip_3;

    always_ff @(posedge gated_clk) begin
      sum_i[3] <= tap[0].i + tap[1].i + tap[2].i + tap[3].i + tap[4].i;
      sum_p[3] <= tap[0].p + tap[1].p + tap[2].p + tap[3].p + tap[4].p;
      sum_ii_3 <= tap[0].ii + tap[1].ii + tap[2].ii + tap[3].ii + tap[4].ii;
      sum_ip_3 <= tap[0].ip + tap[1].ip + tap[2].ip + tap[3].ip + tap[4].ip;
    end

    always_ff @(posedge gated_clk) begin
      sum_i[11:4] <= sum_i[10:3];
      sum_p[12:4] <= sum_p[11:3];
    end

    // Form the partial products of s_i * s_i and s_i * s_p
    // var is at most 156 * 4095^2, so den stays below 2^32 even with EPSILON = 0xFFFF, and |cov|
    // stays below 2^32. Both are formed modulo 2^32 and 2^33.
    logic [33:0] square_high_full;
    logic [13:0] square_high_4;
    logic [31:0] square_low_4;
    logic [23:0] cross_high_4;
    logic [25:0] cross_low_4;
    logic [31:0] variance_base_4;
    logic [32:0] covariance_base_4;

    assign square_high_full = square_rows(sum_i[3], 9, 16);

    always_ff @(posedge gated_clk) begin
      square_high_4 <= square_high_full[31:18];
      square_low_4 <= 32'(square_rows(sum_i[3], 0, 8));
      cross_high_4 <= sum_i[3] * sum_p[3][16:9];
      cross_low_4 <= sum_i[3] * sum_p[3][8:0];
      variance_base_4 <= sum_ii_3 * 5'd25 + epsilon_scaled;
      covariance_base_4 <= sum_ip_3 * 5'd25;
    end

    // Add the partial products
    logic        [31:0] denominator_5;
    logic signed [32:0] covariance_5;

    always_ff @(posedge gated_clk) begin
      denominator_5 <= variance_base_4 - {square_high_4, 18'd0} - square_low_4;
      covariance_5 <= covariance_base_4 - {cross_high_4, 9'd0} - cross_low_4;
    end

    // Take the reciprocal
    logic [4:0]  exponent_6;
    logic [15:0] reciprocal_9;

    hdr_reciprocal u_reciprocal (
      .clk        (clk),
      .reset      (reset),
      .advance    (advance),
      .test_enable(test_enable),
      .denominator(denominator_5),
      .exponent   (exponent_6),
      .reciprocal (reciprocal_9)
    );

    logic signed [32:0] covariance_6;

    always_ff @(posedge gated_clk) begin
      covariance_6 <= covariance_5;
    end

    // Scale and limit the covariance
    logic signed [47:0] covariance_shifted;
    logic               covariance_overflow;
    logic signed [18:0] slope_scaled [7:9];

    assign covariance_shifted = $signed({covariance_6, 15'd0}) >>> exponent_6;
    assign covariance_overflow = ~(&covariance_shifted[47:18] | ~|covariance_shifted[47:18]);

    always_ff @(posedge gated_clk) begin
      slope_scaled[7] <= covariance_overflow ? {covariance_shifted[47], {18{~covariance_shifted[47]}}}
                                             : covariance_shifted[18:0];
      slope_scaled[8] <= slope_scaled[7];
      slope_scaled[9] <= slope_scaled[8];
    end

    // Multiply by the reciprocal
    logic signed [26:0] slope_high_10;
    logic signed [26:0] slope_low_10;

    always_ff @(posedge gated_clk) begin
      slope_high_10 <= slope_scaled[9] * $signed({1'b0, reciprocal_9[15:8]});
      slope_low_10 <= slope_scaled[9] * $signed({1'b0, reciprocal_9[7:0]});
    end

    // Round and limit the slope
    logic signed [35:0] slope_rounded;
    logic               slope_overflow;
    logic signed [14:0] slope [11:12];

    assign slope_rounded = (slope_high_10 <<< 8) + slope_low_10 + 36'sd262144;
    assign slope_overflow = ~(&slope_rounded[35:33] | ~|slope_rounded[35:33]);

    always_ff @(posedge gated_clk) begin
      slope[11] <= slope_overflow ? {slope_rounded[35], {14{~slope_rounded[35]}}} : slope_rounded[33:19];
      slope[12] <= slope[11];
    end

    // Multiply the slope by s_i
    logic signed [22:0] offset_high_12;
    logic signed [23:0] offset_low_12;

    always_ff @(posedge gated_clk) begin
      offset_high_12 <= slope[11] * $signed({1'b0, sum_i[11][16:9]});
      offset_low_12 <= slope[11] * $signed({1'b0, sum_i[11][8:0]});
    end

    // Form the offset
    // b lies within -12796 .. 15996 for any window, so its limit to 16 bits never acts.
    logic signed [32:0] offset_total;

    assign offset_total = $signed({4'd0, sum_p[12], 12'd0}) - (offset_high_12 <<< 9) - offset_low_12
                          + 33'sd65536;

    logic [15:0] coefficient_a;
    logic [15:0] coefficient_b;

    always_ff @(posedge gated_clk) begin
      coefficient_a <= 16'(slope[12]);
      coefficient_b <= offset_total[32:17];
    end

    assign coeff_a[lane] = coefficient_a;
    assign coeff_b[lane] = coefficient_b;
  end

endmodule
