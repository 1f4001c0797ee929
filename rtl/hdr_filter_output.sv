// Guided filter output

module hdr_filter_output
  import hdr_filter_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [LANES-1:0][15:0] coeff_a,
  input  logic [LANES-1:0][15:0] coeff_b,
  input  logic [LANES-1:0]       column_first,
  input  logic [LANES-1:0]       column_last,
  input  logic                   first_row,
  input  logic [LANES-1:0][15:0] sum_previous_a,
  input  logic [LANES-1:0][15:0] sum_previous_b,
  input  logic [LANES-1:0][15:0] guide_centre,
  input  logic [LANES-1:0][15:0] sample,
  input  logic [LANES-1:0]       sample_site,
  input  logic [LANES-1:0]       corrected_site,
  output logic [LANES-1:0][15:0] sum_a,
  output logic [LANES-1:0][15:0] sum_b,
  output logic [LANES-1:0][15:0] result
);

  localparam int LOOKAHEAD = window_lookahead(LANES);
  localparam int COLUMNS = LANES * (2 * LOOKAHEAD + 1);
  localparam int HELD = COLUMNS - LANES;
  localparam int LINE_DEPTH = LOOKAHEAD + OUTPUT_STAGES;

  typedef struct packed {
    logic [15:0] sample;
    logic        sample_site;
    logic        corrected_site;
    logic        first;
    logic        last;
  } column_t;

  // Column sum as base + addend + carry, so that the window can add it before it is resolved
  typedef struct packed {
    logic [15:0] base;
    logic [15:0] addend;
    logic        carry;
  } term_t;

  logic gated_clk;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Delay the column data
  // Only lane 0 can hold x = 0 and only the last lane x = W-1, because W is a multiple of LANES.
  column_t [LINE_DEPTH-1:0][LANES-1:0] line;
  logic    [LOOKAHEAD+1:0][LANES-1:0][15:0] guide_line;
  logic    [LANES-1:0] first_in;
  logic    [LANES-1:0] last_in;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_in[lane] = column_first[lane] & (lane == 0);
      last_in[lane] = column_last[lane] & (lane == LANES - 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      line[0][lane] <= '{sample[lane], sample_site[lane], corrected_site[lane], first_in[lane], last_in[lane]};
    end
    for (int stage = 1; stage < LINE_DEPTH; stage++) begin
      line[stage] <= line[stage - 1];
    end
    guide_line[0] <= guide_centre;
    for (int stage = 1; stage <= LOOKAHEAD + 1; stage++) begin
      guide_line[stage] <= guide_line[stage - 1];
    end
  end

  // Update the recursive column sums
  // With |a| <= 16384 and b within -12796 .. 15996 from the coefficient stage, neither 2a nor
  // a + ((S + 1) >> 1) leaves 16 bits, so the limits of the column sum never act and the window
  // below can add the new sums in their unresolved form.
  term_t [LANES-1:0]      term_new_a;
  term_t [LANES-1:0]      term_new_b;
  logic  [HELD-1:0][15:0] held_a;
  logic  [HELD-1:0][15:0] held_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      term_new_a[lane].base = coeff_a[lane];
      term_new_a[lane].addend = first_row ? coeff_a[lane] : {sum_previous_a[lane][15], sum_previous_a[lane][15:1]};
      term_new_a[lane].carry = ~first_row & sum_previous_a[lane][0];
      term_new_b[lane].base = coeff_b[lane];
      term_new_b[lane].addend = first_row ? coeff_b[lane] : {sum_previous_b[lane][15], sum_previous_b[lane][15:1]};
      term_new_b[lane].carry = ~first_row & sum_previous_b[lane][0];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < HELD - LANES; k++) begin
      held_a[k] <= held_a[k + LANES];
      held_b[k] <= held_b[k + LANES];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      held_a[HELD - LANES + lane] <= term_new_a[lane].base + term_new_a[lane].addend + 16'(term_new_a[lane].carry);
      held_b[HELD - LANES + lane] <= term_new_b[lane].base + term_new_b[lane].addend + 16'(term_new_b[lane].carry);
    end
  end

  assign sum_a = held_a[HELD-1-:LANES];
  assign sum_b = held_b[HELD-1-:LANES];

  // Line up the window columns, the newest group still unresolved
  term_t [COLUMNS-1:0] term_a;
  term_t [COLUMNS-1:0] term_b;
  logic  [COLUMNS-1:0] window_first;
  logic  [COLUMNS-1:0] window_last;

  always_comb begin
    for (int k = 0; k < HELD; k++) begin
      term_a[k] = '{held_a[k], 16'd0, 1'b0};
      term_b[k] = '{held_b[k], 16'd0, 1'b0};
      window_first[k] = line[2 * LOOKAHEAD - 1 - k / LANES][k % LANES].first;
      window_last[k] = line[2 * LOOKAHEAD - 1 - k / LANES][k % LANES].last;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      term_a[HELD + lane] = term_new_a[lane];
      term_b[HELD + lane] = term_new_b[lane];
      window_first[HELD + lane] = first_in[lane];
      window_last[HELD + lane] = last_in[lane];
    end
  end

  // Keep the filter results of three column groups, the newest at index 0
  logic [LANES-1:0][15:0]      filtered_newest;
  logic [2:1][LANES-1:0][15:0] filtered_older;
  logic [2:0][LANES-1:0][15:0] filtered;

  assign filtered = {filtered_older, filtered_newest};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int CENTRE = LANES * LOOKAHEAD + lane;

    // Pick the five window columns, mirrored at the line ends
    term_t [4:0] tap_a;
    term_t [4:0] tap_b;

    always_comb begin
      tap_a[0] = window_first[CENTRE] ? term_a[CENTRE + 2] : window_first[CENTRE - 1] ? term_a[CENTRE] : term_a[CENTRE - 2];
      tap_a[1] = window_first[CENTRE] ? term_a[CENTRE + 1] : term_a[CENTRE - 1];
      tap_a[2] = term_a[CENTRE];
      tap_a[3] = window_last[CENTRE] ? term_a[CENTRE - 1] : term_a[CENTRE + 1];
      tap_a[4] = window_last[CENTRE] ? term_a[CENTRE - 2] : window_last[CENTRE + 1] ? term_a[CENTRE] : term_a[CENTRE + 2];
      tap_b[0] = window_first[CENTRE] ? term_b[CENTRE + 2] : window_first[CENTRE - 1] ? term_b[CENTRE] : term_b[CENTRE - 2];
      tap_b[1] = window_first[CENTRE] ? term_b[CENTRE + 1] : term_b[CENTRE - 1];
      tap_b[2] = term_b[CENTRE];
      tap_b[3] = window_last[CENTRE] ? term_b[CENTRE - 1] : term_b[CENTRE + 1];
      tap_b[4] = window_last[CENTRE] ? term_b[CENTRE - 2] : window_last[CENTRE + 1] ? term_b[CENTRE] : term_b[CENTRE + 2];
    end

    // Sum the window
    logic signed [18:0] window_total_a;
    logic signed [18:0] window_total_b;
    logic signed [18:0] window_a_1;
    logic signed [18:0] window_b_1;
    logic signed [31:0] offset_b_2;

    always_comb begin
      window_total_a = '0;
      window_total_b = '0;
      for (int t = 0; t < 5; t++) begin
        window_total_a = window_total_a + $signed(tap_a[t].base) + $signed(tap_a[t].addend)
                         + $signed({1'b0, tap_a[t].carry});
        window_total_b = window_total_b + $signed(tap_b[t].base) + $signed(tap_b[t].addend)
                         + $signed({1'b0, tap_b[t].carry});
      end
    end

    always_ff @(posedge gated_clk) begin
      window_a_1 <= window_total_a;
      window_b_1 <= window_total_b;
      // The offset is scaled a cycle ahead, so that the next cycle holds one multiply and one add
      offset_b_2 <= window_b_1 * 32'sd8389 + 32'sd2048;
    end

    // Average the slope sums
    logic signed [32:0] mean_scaled;
    logic signed [15:0] mean_a_2;

    assign mean_scaled = window_a_1 * 33'sd6554 + 33'sd32768;

    always_ff @(posedge gated_clk) begin
      mean_a_2 <= mean_scaled[31:16];
    end

    // Multiply by the centre guide
    logic        [15:0] guide_2;
    logic signed [22:0] filter_high_3;
    logic signed [31:0] filter_low_3;

    assign guide_2 = guide_line[LOOKAHEAD + 1][lane];

    always_ff @(posedge gated_clk) begin
      filter_high_3 <= mean_a_2 * $signed({1'b0, guide_2[15:8]});
      filter_low_3 <= mean_a_2 * $signed({1'b0, guide_2[7:0]}) + offset_b_2;
    end

    // Resolve and limit q
    logic signed [32:0] filter_total;

    assign filter_total = (filter_high_3 <<< 8) + filter_low_3;

    logic [15:0] filter_4;

    always_ff @(posedge gated_clk) begin
      if (filter_total[32]) begin
        filter_4 <= 16'd0;
      end else if (|filter_total[31:28]) begin
        filter_4 <= 16'hFFFF;
      end else begin
        filter_4 <= filter_total[27:12];
      end
    end

    assign filtered_newest[lane] = filter_4;

    // Correct by the neighbours' residuals
    localparam int MIDDLE = LANES + lane;

    logic [3*LANES-1:0][15:0] residual_q;
    logic [3*LANES-1:0][15:0] residual_sample;
    column_t                  centre;
    logic        [15:0]       left_q;
    logic        [15:0]       right_q;
    logic        [15:0]       left_sample;
    logic        [15:0]       right_sample;
    logic signed [19:0]       corrected_total;
    logic        [15:0]       corrected;

    always_comb begin
      for (int k = 0; k < 3 * LANES; k++) begin
        residual_q[k] = filtered[2 - k / LANES][k % LANES];
        residual_sample[k] = line[LOOKAHEAD + 5 - k / LANES][k % LANES].sample;
      end
    end

    assign centre = line[LOOKAHEAD + 4][lane];
    assign left_q = centre.first ? residual_q[MIDDLE + 1] : residual_q[MIDDLE - 1];
    assign right_q = centre.last ? residual_q[MIDDLE - 1] : residual_q[MIDDLE + 1];
    assign left_sample = centre.first ? residual_sample[MIDDLE + 1] : residual_sample[MIDDLE - 1];
    assign right_sample = centre.last ? residual_sample[MIDDLE - 1] : residual_sample[MIDDLE + 1];

    assign corrected_total = ($signed({1'b0, residual_q[MIDDLE], 1'b1}) + $signed({1'b0, left_sample})
                              - $signed({1'b0, left_q}) + $signed({1'b0, right_sample})
                              - $signed({1'b0, right_q})) >>> 1;

    always_comb begin
      if (corrected_total[19]) begin
        corrected = 16'd0;
      end else if (|corrected_total[18:16]) begin
        corrected = 16'hFFFF;
      end else begin
        corrected = corrected_total[15:0];
      end
    end

    logic [15:0] result_5;

    always_ff @(posedge gated_clk) begin
      if (centre.sample_site) begin
        result_5 <= centre.sample;
      end else if (centre.corrected_site) begin
        result_5 <= corrected;
      end else begin
        result_5 <= residual_q[MIDDLE];
      end
    end

    assign result[lane] = result_5;
  end

  // Shift the filter results
  always_ff @(posedge gated_clk) begin
    filtered_older[1] <= filtered_newest;
    filtered_older[2] <= filtered_older[1];
  end

endmodule
