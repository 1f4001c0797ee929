// First refinement stage

module hdr_green_refine
  import hdr_filter_pkg::*;
  import hdr_stage_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        reset_green,
  input  logic                        advance_green,
  input  logic                        test_enable,
  input  logic [1:0]                  slot_kind,
  input  logic [9:0]                  slot_group,
  input  logic                        slot_first,
  input  logic                        slot_last,
  input  logic [LANES-1:0][4:0][15:0] slot_rows,
  input  logic [6:0]                  slot_row_valid,
  input  logic                        slot_sof,
  input  logic [15:0]                 cfg_epsilon,
  output group_info_t                 green_info,
  output logic [LANES-1:0][4:0][15:0] green_rows,
  output logic [LANES-1:0][2:0][15:0] green_samples
);

  localparam int GROUPS = word_groups(LANES);
  localparam int FILTER_DELAY = filter_delay(LANES);
  localparam int COEFF_DEPTH = WINDOW_DEPTH + FILTER_DELAY;
  localparam int SUM_DEPTH = COEFF_DEPTH + sum_delay(LANES);
  localparam int RESULT_DEPTH = refine_delay(LANES);

  // Depths at which the SRAMs are read, counted in advances from the slot
  localparam int G0_READ_DEPTH = 0;
  localparam int G2_READ_DEPTH = FILTER_DELAY;
  localparam int G1_READ_DEPTH = RESULT_DEPTH - 3;

  typedef struct packed {
    logic [15:0]      guide_centre;
    logic [31:0]      previous_green;
    logic [2:0][15:0] samples;
  } column_delay_t;

  logic gated_clk;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance_green | reset_green),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Decode the slot
  group_info_t slot_info;
  logic        line_odd;

  always_comb begin
    slot_info.valid = slot_kind == 2'd1;
    slot_info.first = slot_info.valid & slot_first;
    slot_info.last = slot_info.valid & slot_last;
    slot_info.sof = slot_info.valid & slot_sof;
    slot_info.odd_row = slot_info.first ? ~slot_sof & ~line_odd : line_odd;
    slot_info.phase = (LANES == 1) ? slot_group[1:0] : {1'b0, slot_group[0]};
    slot_info.row_valid = slot_row_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (reset_green) begin
      line_odd <= 1'b0;
    end else begin
      line_odd <= slot_info.odd_row;
    end
  end

  // Load the frame's EPSILON
  logic [15:0] epsilon;

  always_ff @(posedge gated_clk) begin
    if (slot_info.sof) begin
      epsilon <= cfg_epsilon;
    end
  end

  // Carry the group descriptors
  group_info_t [RESULT_DEPTH:0] info;

  hdr_delay_line #(
    .WIDTH($bits(group_info_t)),
    .DEPTH(RESULT_DEPTH),
    .CLEAR(1'b1)
  ) u_info_delay (
    .clk        (clk),
    .reset      (reset_green),
    .advance    (advance_green),
    .test_enable(test_enable),
    .data_in    (slot_info),
    .taps       (info)
  );

  // Register the newest group
  logic [LANES-1:0][4:0][15:0] rows_1;
  logic [4:0][15:0]            rows_left_1;

  always_ff @(posedge gated_clk) begin
    rows_1 <= slot_rows;
    rows_left_1 <= rows_1[LANES-1];
  end

  // Form the guide and the tentative green
  logic [LANES-1:0][4:0][15:0] guide_row;
  logic [LANES-1:0][2:0][15:0] tentative_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 5; row++) begin
        logic [15:0] left;
        logic [15:0] right;
        logic [15:0] centre;
        logic [17:0] guide_sum;
        logic [16:0] pair_sum;
        logic        green_site;

        centre = rows_1[lane][row];
        left = (lane == 0) ? rows_left_1[row] : rows_1[(lane + LANES - 1) % LANES][row];
        right = (lane == LANES - 1) ? slot_rows[0][row] : rows_1[(lane + 1) % LANES][row];

        // Mirror at the line ends
        if (info[1].first && lane == 0) begin
          left = right;
        end
        if (info[1].last && lane == LANES - 1) begin
          right = (lane == 0) ? rows_left_1[row] : rows_1[(lane + LANES - 1) % LANES][row];
        end

        guide_sum = 18'(left) + {1'b0, centre, 1'b0} + 18'(right) + 18'd2;
        pair_sum = 17'(left) + 17'(right) + 17'd1;
        guide_row[lane][row] = guide_sum[17:2];

        green_site = info[1].odd_row ^ row[0] ^ ((LANES == 1) ? info[1].phase[0] : lane[0]);
        if (row < 3) begin
          tentative_row[lane][row] = green_site ? centre : pair_sum[16:1];
        end
      end
    end
  end

  logic [LANES-1:0][4:0][15:0] guide_2;
  logic [LANES-1:0][2:0][15:0] tentative_2;
  logic [LANES-1:0][2:0][15:0] samples_2;

  always_ff @(posedge gated_clk) begin
    guide_2 <= guide_row;
    tentative_2 <= tentative_row;
    for (int lane = 0; lane < LANES; lane++) begin
      samples_2[lane] <= rows_1[lane][4:2];
    end
  end

  // Read G0 for the refined rows above the centre
  logic                   g0_read_request;
  logic                   g0_write_request;
  logic [7:0]             g0_read_address;
  logic [7:0]             g0_write_address;
  logic [127:0]           g0_read_data;
  logic [127:0]           g0_write_data;
  logic [LANES-1:0][31:0] previous_green;

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_g0_fetch (
    .clk             (clk),
    .reset           (reset_green),
    .advance         (advance_green),
    .test_enable     (test_enable),
    .request_word_end(info[G0_READ_DEPTH].valid && info[G0_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[G0_READ_DEPTH].last),
    .consume_valid   (info[G0_READ_DEPTH + 2].valid),
    .consume_phase   (info[G0_READ_DEPTH + 2].phase),
    .read_data       (g0_read_data),
    .read_request    (g0_read_request),
    .address         (g0_read_address),
    .fields          (previous_green)
  );

  hdr_sram u_sram_g0 (
    .clk          (clk),
    .reset        (reset_green),
    .test_enable  (test_enable),
    .read_request (g0_read_request),
    .write_request(g0_write_request),
    .address      (g0_read_request ? g0_read_address : g0_write_address),
    .write_data   (g0_write_data),
    .read_data    (g0_read_data)
  );

  // Assemble the window column
  logic [LANES-1:0][4:0][11:0] column_guide;
  logic [LANES-1:0][4:0][11:0] column_input;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 5; row++) begin
        logic [2:0] source;

        source = window_source(info[2].row_valid[4:0], row);
        column_guide[lane][row] <= guide_2[lane][source][15:4];
        case (source)
          3'd3:    column_input[lane][row] <= previous_green[lane][15:4];
          3'd4:    column_input[lane][row] <= previous_green[lane][31:20];
          default: column_input[lane][row] <= tentative_2[lane][source[1:0]][15:4];
        endcase
      end
    end
  end

  // Filter the window
  logic [LANES-1:0]       column_first;
  logic [LANES-1:0]       column_last;
  logic [LANES-1:0][15:0] coeff_a;
  logic [LANES-1:0][15:0] coeff_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_first[lane] = info[WINDOW_DEPTH].first && lane == 0;
      column_last[lane] = info[WINDOW_DEPTH].last && lane == LANES - 1;
    end
  end

  hdr_guided_filter #(
    .LANES(LANES)
  ) u_filter (
    .clk         (clk),
    .reset       (reset_green),
    .advance     (advance_green),
    .test_enable (test_enable),
    .epsilon     (epsilon),
    .column_guide(column_guide),
    .column_input(column_input),
    .column_first(column_first),
    .column_last (column_last),
    .coeff_a     (coeff_a),
    .coeff_b     (coeff_b)
  );

  // Delay the column data to the filter output
  column_delay_t [LANES-1:0]                                      column_delay_in;
  logic [RESULT_DEPTH-2:0][LANES-1:0][$bits(column_delay_t)-1:0] column_taps;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_delay_in[lane].guide_centre = guide_2[lane][2];
      column_delay_in[lane].previous_green = previous_green[lane];
      column_delay_in[lane].samples = samples_2[lane];
    end
  end

  hdr_delay_line #(
    .WIDTH(LANES * $bits(column_delay_t)),
    .DEPTH(RESULT_DEPTH - 2)
  ) u_column_delay (
    .clk        (clk),
    .reset      (reset_green),
    .advance    (advance_green),
    .test_enable(test_enable),
    .data_in    (column_delay_in),
    .taps       (column_taps)
  );

  column_delay_t [LANES-1:0] at_coeff;
  column_delay_t [LANES-1:0] at_result;

  assign at_coeff = column_taps[COEFF_DEPTH - 2];
  assign at_result = column_taps[RESULT_DEPTH - 2];

  // Read G2 for the previous column sums
  logic                   g2_read_request;
  logic                   g2_write_request;
  logic [7:0]             g2_read_address;
  logic [7:0]             g2_write_address;
  logic [127:0]           g2_read_data;
  logic [127:0]           g2_write_data;
  logic [LANES-1:0][31:0] previous_sum_word;
  logic [LANES-1:0][31:0] previous_sum;

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_g2_fetch (
    .clk             (clk),
    .reset           (reset_green),
    .advance         (advance_green),
    .test_enable     (test_enable),
    .request_word_end(info[G2_READ_DEPTH].valid && info[G2_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[G2_READ_DEPTH].last),
    .consume_valid   (info[G2_READ_DEPTH + 2].valid),
    .consume_phase   (info[G2_READ_DEPTH + 2].phase),
    .read_data       (g2_read_data),
    .read_request    (g2_read_request),
    .address         (g2_read_address),
    .fields          (previous_sum_word)
  );

  always_ff @(posedge gated_clk) begin
    previous_sum <= previous_sum_word;
  end

  hdr_sram u_sram_g2 (
    .clk          (clk),
    .reset        (reset_green),
    .test_enable  (test_enable),
    .read_request (g2_read_request),
    .write_request(g2_write_request),
    .address      (g2_read_request ? g2_read_address : g2_write_address),
    .write_data   (g2_write_data),
    .read_data    (g2_read_data)
  );

  // Update the column sums and correct the residual
  logic [LANES-1:0][15:0] sum_previous_a;
  logic [LANES-1:0][15:0] sum_previous_b;
  logic [LANES-1:0][15:0] guide_centre;
  logic [LANES-1:0][15:0] sample;
  logic [LANES-1:0]       sample_site;
  logic [LANES-1:0]       corrected_site;
  logic [LANES-1:0]       output_first;
  logic [LANES-1:0]       output_last;
  logic [LANES-1:0][15:0] sum_a;
  logic [LANES-1:0][15:0] sum_b;
  logic [LANES-1:0][15:0] refined;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_previous_a[lane] = previous_sum[lane][15:0];
      sum_previous_b[lane] = previous_sum[lane][31:16];
      guide_centre[lane] = at_coeff[lane].guide_centre;
      sample[lane] = at_coeff[lane].samples[0];
      sample_site[lane] = info[COEFF_DEPTH].odd_row
                          ^ ((LANES == 1) ? info[COEFF_DEPTH].phase[0] : 1'(lane));
      corrected_site[lane] = ~sample_site[lane];
      output_first[lane] = info[COEFF_DEPTH].first && lane == 0;
      output_last[lane] = info[COEFF_DEPTH].last && lane == LANES - 1;
    end
  end

  hdr_filter_output #(
    .LANES(LANES)
  ) u_output (
    .clk           (clk),
    .reset         (reset_green),
    .advance       (advance_green),
    .test_enable   (test_enable),
    .coeff_a       (coeff_a),
    .coeff_b       (coeff_b),
    .column_first  (output_first),
    .column_last   (output_last),
    .first_row     (info[COEFF_DEPTH].row_valid[2] & ~info[COEFF_DEPTH].row_valid[3]),
    .sum_previous_a(sum_previous_a),
    .sum_previous_b(sum_previous_b),
    .guide_centre  (guide_centre),
    .sample        (sample),
    .sample_site   (sample_site),
    .corrected_site(corrected_site),
    .sum_a         (sum_a),
    .sum_b         (sum_b),
    .result        (refined)
  );

  // Write the new column sums to G2
  logic [LANES-1:0][31:0] new_sums;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_sums[lane] = {sum_b[lane], sum_a[lane]};
    end
  end

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, SUM_DEPTH - G2_READ_DEPTH))
  ) u_g2_gather (
    .clk          (clk),
    .reset        (reset_green),
    .advance      (advance_green),
    .test_enable  (test_enable),
    .word_end     (info[SUM_DEPTH].valid && info[SUM_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[SUM_DEPTH].last),
    .fields       (new_sums),
    .write_request(g2_write_request),
    .address      (g2_write_address),
    .write_data   (g2_write_data)
  );

  // Write the refined rows back to G0
  logic [LANES-1:0][31:0] new_green;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_green[lane] = {at_result[lane].previous_green[15:0], refined[lane]};
    end
  end

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, RESULT_DEPTH - G0_READ_DEPTH))
  ) u_g0_gather (
    .clk          (clk),
    .reset        (reset_green),
    .advance      (advance_green),
    .test_enable  (test_enable),
    .word_end     (info[RESULT_DEPTH].valid && info[RESULT_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[RESULT_DEPTH].last),
    .fields       (new_green),
    .write_request(g0_write_request),
    .address      (g0_write_address),
    .write_data   (g0_write_data)
  );

  // Read G1 for the second stage's guide rows
  logic                   g1_read_request;
  logic                   g1_write_request;
  logic [7:0]             g1_read_address;
  logic [7:0]             g1_write_address;
  logic [127:0]           g1_read_data;
  logic [127:0]           g1_write_data;
  logic [LANES-1:0][31:0] older_green_word;
  logic [LANES-1:0][31:0] older_green;

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_g1_fetch (
    .clk             (clk),
    .reset           (reset_green),
    .advance         (advance_green),
    .test_enable     (test_enable),
    .request_word_end(info[G1_READ_DEPTH].valid && info[G1_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[G1_READ_DEPTH].last),
    .consume_valid   (info[G1_READ_DEPTH + 2].valid),
    .consume_phase   (info[G1_READ_DEPTH + 2].phase),
    .read_data       (g1_read_data),
    .read_request    (g1_read_request),
    .address         (g1_read_address),
    .fields          (older_green_word)
  );

  always_ff @(posedge gated_clk) begin
    older_green <= older_green_word;
  end

  hdr_sram u_sram_g1 (
    .clk          (clk),
    .reset        (reset_green),
    .test_enable  (test_enable),
    .read_request (g1_read_request),
    .write_request(g1_write_request),
    .address      (g1_read_request ? g1_read_address : g1_write_address),
    .write_data   (g1_write_data),
    .read_data    (g1_read_data)
  );

  // Shift G1 down by one row
  logic [LANES-1:0][31:0] new_older_green;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_older_green[lane] = {older_green[lane][15:0], at_result[lane].previous_green[31:16]};
    end
  end

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, RESULT_DEPTH - G1_READ_DEPTH))
  ) u_g1_gather (
    .clk          (clk),
    .reset        (reset_green),
    .advance      (advance_green),
    .test_enable  (test_enable),
    .word_end     (info[RESULT_DEPTH].valid && info[RESULT_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[RESULT_DEPTH].last),
    .fields       (new_older_green),
    .write_request(g1_write_request),
    .address      (g1_write_address),
    .write_data   (g1_write_data)
  );

  // Hand the refined column to the second stage
  assign green_info = info[RESULT_DEPTH];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      green_rows[lane] = {older_green[lane], at_result[lane].previous_green, refined[lane]};
      green_samples[lane] = at_result[lane].samples;
    end
  end

endmodule
