// Second refinement stage

module hdr_color_refine
  import hdr_filter_pkg::*;
  import hdr_stage_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        reset_color,
  input  logic                        advance_color,
  input  logic                        test_enable,
  input  logic [15:0]                 cfg_epsilon,
  input  group_info_t                 green_info,
  input  logic [LANES-1:0][4:0][15:0] green_rows,
  input  logic [LANES-1:0][2:0][15:0] green_samples,
  output logic                        out_valid,
  output logic [LANES-1:0][47:0]      out_pixel,
  output logic                        out_first,
  output logic                        out_last,
  output logic                        out_frame_first
);

  localparam int GROUPS = word_groups(LANES);
  localparam int FILTER_DELAY = filter_delay(LANES);
  localparam int COEFF_DEPTH = WINDOW_DEPTH + FILTER_DELAY;
  localparam int SUM_DEPTH = COEFF_DEPTH + sum_delay(LANES);
  localparam int RESULT_DEPTH = refine_delay(LANES);

  // Depths at which the SRAMs are read, counted in advances from the stage input
  localparam int COLOR_READ_DEPTH = 0;
  localparam int SUM_READ_DEPTH = FILTER_DELAY;

  typedef struct packed {
    logic [15:0] green;
    logic [15:0] sample;
  } centre_delay_t;

  typedef struct packed {
    logic [15:0] red;
    logic [15:0] blue;
  } colour_delay_t;

  logic gated_clk;

  hdr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance_color | reset_color),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Load the frame's EPSILON
  logic [15:0] epsilon;

  always_ff @(posedge gated_clk) begin
    if (green_info.sof) begin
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
    .reset      (reset_color),
    .advance    (advance_color),
    .test_enable(test_enable),
    .data_in    (green_info),
    .taps       (info)
  );

  // Mirror the rows and take the green differences
  logic [LANES-1:0][4:0][15:0] window_green;
  logic [LANES-1:0][4:0][15:0] window_sample;
  logic [LANES-1:0][4:0][16:0] window_difference;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 5; row++) begin
        logic [2:0] source;

        source = window_source(green_info.row_valid[6:2], row);
        window_green[lane][row] = green_rows[lane][source];
        window_sample[lane][row] = green_samples[lane][(source > 3'd2) ? 2'd2 : source[1:0]];
        window_difference[lane][row] = {1'b0, window_sample[lane][row]}
                                       - {1'b0, window_green[lane][row]};
      end
    end
  end

  logic [LANES-1:0][4:0][15:0] green_1;
  logic [LANES-1:0][4:0][15:0] sample_1;
  logic [LANES-1:0][4:0][16:0] difference_1;

  always_ff @(posedge gated_clk) begin
    green_1 <= window_green;
    sample_1 <= window_sample;
    difference_1 <= window_difference;
  end

  // Prepare the tentative colours
  // Everything that does not need the right neighbour is settled here, so that the next
  // cycle holds a single adder, its limit and two multiplexers, all with registered selects.
  logic [LANES-1:0][4:0][16:0] difference_2;
  logic [LANES-1:0][4:0][19:0] base_2;
  logic [LANES-1:0][4:0][16:0] left_2;
  logic [LANES-1:0]            first_2;
  logic [LANES-1:0]            last_2;
  logic [LANES-1:0][4:0]       red_corrected_2;
  logic [LANES-1:0][4:0]       blue_corrected_2;
  logic [LANES-1:0][4:0][15:0] red_other_2;
  logic [LANES-1:0][4:0][15:0] blue_other_2;
  logic [LANES-1:0][4:0][11:0] guide_2;
  logic [4:0][2:0]             source_2;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic first_column;
      logic odd_column;

      first_column = info[1].first && lane == 0;
      odd_column = (LANES == 1) ? info[1].phase[0] : lane[0];
      first_2[lane] <= first_column;
      last_2[lane] <= info[1].last && lane == LANES - 1;
      for (int row = 0; row < 5; row++) begin
        logic [16:0] left;
        logic        odd_row;

        left = (lane == 0) ? difference_2[LANES-1][row] : difference_1[(lane + LANES - 1) % LANES][row];
        odd_row = info[1].odd_row ^ row[0];

        // Leave out the left difference at x = 0, where the right one counts twice
        base_2[lane][row] <= 20'({green_1[lane][row], 1'b1}) + (first_column ? 20'd0 : 20'(signed'(left)));
        left_2[lane][row] <= left;
        red_corrected_2[lane][row] <= ~odd_row & odd_column;
        blue_corrected_2[lane][row] <= odd_row & ~odd_column;
        red_other_2[lane][row] <= odd_row ? green_1[lane][row] : sample_1[lane][row];
        blue_other_2[lane][row] <= odd_row ? sample_1[lane][row] : green_1[lane][row];
        guide_2[lane][row] <= green_1[lane][row][15:4];
      end
    end
    for (int row = 0; row < 5; row++) begin
      source_2[row] <= window_source(info[1].row_valid[6:2], row);
    end
    difference_2 <= difference_1;
  end

  // Read C0 and C1 for the refined rows above the centre
  logic                   c0_read_request;
  logic                   c0_write_request;
  logic [7:0]             c0_read_address;
  logic [7:0]             c0_write_address;
  logic [127:0]           c0_read_data;
  logic [127:0]           c0_write_data;
  logic [LANES-1:0][31:0] previous_red;
  logic                   c1_read_request;
  logic                   c1_write_request;
  logic [7:0]             c1_read_address;
  logic [7:0]             c1_write_address;
  logic [127:0]           c1_read_data;
  logic [127:0]           c1_write_data;
  logic [LANES-1:0][31:0] previous_blue;

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_c0_fetch (
    .clk             (clk),
    .reset           (reset_color),
    .advance         (advance_color),
    .test_enable     (test_enable),
    .request_word_end(info[COLOR_READ_DEPTH].valid
                      && info[COLOR_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[COLOR_READ_DEPTH].last),
    .consume_valid   (info[COLOR_READ_DEPTH + 2].valid),
    .consume_phase   (info[COLOR_READ_DEPTH + 2].phase),
    .read_data       (c0_read_data),
    .read_request    (c0_read_request),
    .address         (c0_read_address),
    .fields          (previous_red)
  );

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_c1_fetch (
    .clk             (clk),
    .reset           (reset_color),
    .advance         (advance_color),
    .test_enable     (test_enable),
    .request_word_end(info[COLOR_READ_DEPTH].valid
                      && info[COLOR_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[COLOR_READ_DEPTH].last),
    .consume_valid   (info[COLOR_READ_DEPTH + 2].valid),
    .consume_phase   (info[COLOR_READ_DEPTH + 2].phase),
    .read_data       (c1_read_data),
    .read_request    (c1_read_request),
    .address         (c1_read_address),
    .fields          (previous_blue)
  );

  hdr_sram u_sram_c0 (
    .clk          (clk),
    .reset        (reset_color),
    .test_enable  (test_enable),
    .read_request (c0_read_request),
    .write_request(c0_write_request),
    .address      (c0_read_request ? c0_read_address : c0_write_address),
    .write_data   (c0_write_data),
    .read_data    (c0_read_data)
  );

  hdr_sram u_sram_c1 (
    .clk          (clk),
    .reset        (reset_color),
    .test_enable  (test_enable),
    .read_request (c1_read_request),
    .write_request(c1_write_request),
    .address      (c1_read_request ? c1_read_address : c1_write_address),
    .write_data   (c1_write_data),
    .read_data    (c1_read_data)
  );

  // Form the tentative red and blue and assemble the window columns
  logic [LANES-1:0][4:0][11:0] column_guide;
  logic [LANES-1:0][4:0][11:0] column_red;
  logic [LANES-1:0][4:0][11:0] column_blue;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 5; row++) begin
        logic signed [19:0] right;
        logic signed [19:0] addend;
        logic signed [19:0] total;
        logic [15:0]        corrected;
        logic [15:0]        red;
        logic [15:0]        blue;

        right = (lane == LANES - 1) ? 20'(signed'(difference_1[0][row]))
                                    : 20'(signed'(difference_2[(lane + 1) % LANES][row]));

        // Mirror at the line ends
        if (first_2[lane]) begin
          addend = right <<< 1;
        end else if (last_2[lane]) begin
          addend = 20'(signed'(left_2[lane][row]));
        end else begin
          addend = right;
        end
        total = (signed'(base_2[lane][row]) + addend) >>> 1;
        if (total < 0) begin
          corrected = 16'd0;
        end else if (total > 20'sd65535) begin
          corrected = 16'hFFFF;
        end else begin
          corrected = total[15:0];
        end
        red = red_corrected_2[lane][row] ? corrected : red_other_2[lane][row];
        blue = blue_corrected_2[lane][row] ? corrected : blue_other_2[lane][row];

        case (source_2[row])
          3'd3: begin
            column_red[lane][row] <= previous_red[lane][15:4];
            column_blue[lane][row] <= previous_blue[lane][15:4];
          end
          3'd4: begin
            column_red[lane][row] <= previous_red[lane][31:20];
            column_blue[lane][row] <= previous_blue[lane][31:20];
          end
          default: begin
            column_red[lane][row] <= red[15:4];
            column_blue[lane][row] <= blue[15:4];
          end
        endcase
      end
    end
    column_guide <= guide_2;
  end

  // Filter both windows
  logic [LANES-1:0]       column_first;
  logic [LANES-1:0]       column_last;
  logic [LANES-1:0][15:0] red_coeff_a;
  logic [LANES-1:0][15:0] red_coeff_b;
  logic [LANES-1:0][15:0] blue_coeff_a;
  logic [LANES-1:0][15:0] blue_coeff_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_first[lane] = info[WINDOW_DEPTH].first && lane == 0;
      column_last[lane] = info[WINDOW_DEPTH].last && lane == LANES - 1;
    end
  end

  hdr_guided_filter #(
    .LANES(LANES)
  ) u_red_filter (
    .clk         (clk),
    .reset       (reset_color),
    .advance     (advance_color),
    .test_enable (test_enable),
    .epsilon     (epsilon),
    .column_guide(column_guide),
    .column_input(column_red),
    .column_first(column_first),
    .column_last (column_last),
    .coeff_a     (red_coeff_a),
    .coeff_b     (red_coeff_b)
  );

  hdr_guided_filter #(
    .LANES(LANES)
  ) u_blue_filter (
    .clk         (clk),
    .reset       (reset_color),
    .advance     (advance_color),
    .test_enable (test_enable),
    .epsilon     (epsilon),
    .column_guide(column_guide),
    .column_input(column_blue),
    .column_first(column_first),
    .column_last (column_last),
    .coeff_a     (blue_coeff_a),
    .coeff_b     (blue_coeff_b)
  );

  // Delay the centre green and sample
  centre_delay_t [LANES-1:0]                                    centre_in;
  logic [RESULT_DEPTH:0][LANES-1:0][$bits(centre_delay_t)-1:0] centre_taps;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      centre_in[lane].green = green_rows[lane][2];
      centre_in[lane].sample = green_samples[lane][2];
    end
  end

  hdr_delay_line #(
    .WIDTH(LANES * $bits(centre_delay_t)),
    .DEPTH(RESULT_DEPTH)
  ) u_centre_delay (
    .clk        (clk),
    .reset      (reset_color),
    .advance    (advance_color),
    .test_enable(test_enable),
    .data_in    (centre_in),
    .taps       (centre_taps)
  );

  centre_delay_t [LANES-1:0] centre_at_coeff;
  centre_delay_t [LANES-1:0] centre_at_result;

  assign centre_at_coeff = centre_taps[COEFF_DEPTH];
  assign centre_at_result = centre_taps[RESULT_DEPTH];

  // Delay the refined colours of row c2 - 1
  colour_delay_t [LANES-1:0]                                      colour_in;
  logic [RESULT_DEPTH-2:0][LANES-1:0][$bits(colour_delay_t)-1:0] colour_taps;
  colour_delay_t [LANES-1:0]                                      colour_at_result;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      colour_in[lane].red = previous_red[lane][15:0];
      colour_in[lane].blue = previous_blue[lane][15:0];
    end
  end

  hdr_delay_line #(
    .WIDTH(LANES * $bits(colour_delay_t)),
    .DEPTH(RESULT_DEPTH - 2)
  ) u_colour_delay (
    .clk        (clk),
    .reset      (reset_color),
    .advance    (advance_color),
    .test_enable(test_enable),
    .data_in    (colour_in),
    .taps       (colour_taps)
  );

  assign colour_at_result = colour_taps[RESULT_DEPTH - 2];

  // Read C2 and C3 for the previous column sums
  logic                   c2_read_request;
  logic                   c2_write_request;
  logic [7:0]             c2_read_address;
  logic [7:0]             c2_write_address;
  logic [127:0]           c2_read_data;
  logic [127:0]           c2_write_data;
  logic [LANES-1:0][31:0] red_sum_word;
  logic [LANES-1:0][31:0] red_previous_sum;
  logic                   c3_read_request;
  logic                   c3_write_request;
  logic [7:0]             c3_read_address;
  logic [7:0]             c3_write_address;
  logic [127:0]           c3_read_data;
  logic [127:0]           c3_write_data;
  logic [LANES-1:0][31:0] blue_sum_word;
  logic [LANES-1:0][31:0] blue_previous_sum;

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_c2_fetch (
    .clk             (clk),
    .reset           (reset_color),
    .advance         (advance_color),
    .test_enable     (test_enable),
    .request_word_end(info[SUM_READ_DEPTH].valid && info[SUM_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[SUM_READ_DEPTH].last),
    .consume_valid   (info[SUM_READ_DEPTH + 2].valid),
    .consume_phase   (info[SUM_READ_DEPTH + 2].phase),
    .read_data       (c2_read_data),
    .read_request    (c2_read_request),
    .address         (c2_read_address),
    .fields          (red_sum_word)
  );

  hdr_word_fetch #(
    .LANES(LANES)
  ) u_c3_fetch (
    .clk             (clk),
    .reset           (reset_color),
    .advance         (advance_color),
    .test_enable     (test_enable),
    .request_word_end(info[SUM_READ_DEPTH].valid && info[SUM_READ_DEPTH].phase == 2'(GROUPS - 1)),
    .request_line_end(info[SUM_READ_DEPTH].last),
    .consume_valid   (info[SUM_READ_DEPTH + 2].valid),
    .consume_phase   (info[SUM_READ_DEPTH + 2].phase),
    .read_data       (c3_read_data),
    .read_request    (c3_read_request),
    .address         (c3_read_address),
    .fields          (blue_sum_word)
  );

  always_ff @(posedge gated_clk) begin
    red_previous_sum <= red_sum_word;
    blue_previous_sum <= blue_sum_word;
  end

  hdr_sram u_sram_c2 (
    .clk          (clk),
    .reset        (reset_color),
    .test_enable  (test_enable),
    .read_request (c2_read_request),
    .write_request(c2_write_request),
    .address      (c2_read_request ? c2_read_address : c2_write_address),
    .write_data   (c2_write_data),
    .read_data    (c2_read_data)
  );

  hdr_sram u_sram_c3 (
    .clk          (clk),
    .reset        (reset_color),
    .test_enable  (test_enable),
    .read_request (c3_read_request),
    .write_request(c3_write_request),
    .address      (c3_read_request ? c3_read_address : c3_write_address),
    .write_data   (c3_write_data),
    .read_data    (c3_read_data)
  );

  // Update the column sums and correct the residuals
  logic                   first_row_next;
  logic [LANES-1:0]       output_first_next;
  logic [LANES-1:0]       output_last_next;
  logic                   red_first_row;
  logic [LANES-1:0]       red_output_first;
  logic [LANES-1:0]       red_output_last;
  logic                   blue_first_row;
  logic [LANES-1:0]       blue_output_first;
  logic [LANES-1:0]       blue_output_last;
  logic [LANES-1:0][15:0] red_sum_previous_a;
  logic [LANES-1:0][15:0] red_sum_previous_b;
  logic [LANES-1:0][15:0] blue_sum_previous_a;
  logic [LANES-1:0][15:0] blue_sum_previous_b;
  logic [LANES-1:0][15:0] guide_centre;
  logic [LANES-1:0][15:0] sample;
  logic [LANES-1:0]       red_site;
  logic [LANES-1:0]       red_corrected_site;
  logic [LANES-1:0]       blue_site;
  logic [LANES-1:0]       blue_corrected_site;
  logic [LANES-1:0][15:0] red_sum_a;
  logic [LANES-1:0][15:0] red_sum_b;
  logic [LANES-1:0][15:0] blue_sum_a;
  logic [LANES-1:0][15:0] blue_sum_b;
  logic [LANES-1:0][15:0] red_refined;
  logic [LANES-1:0][15:0] blue_refined;

  // Give each filter output its own registered copy of the row and column flags
  // The flags select the window's columns and the column sums' first-row form, with hundreds of loads in
  // each output. Each copy is loaded from the descriptor one advance before COEFF_DEPTH, on the same
  // advance, and cleared by the same reset as the delay line, so it always equals the flag of
  // info[COEFF_DEPTH].
  always_comb begin
    first_row_next = info[COEFF_DEPTH - 1].row_valid[4] & ~info[COEFF_DEPTH - 1].row_valid[5];
    for (int lane = 0; lane < LANES; lane++) begin
      output_first_next[lane] = info[COEFF_DEPTH - 1].first && lane == 0;
      output_last_next[lane] = info[COEFF_DEPTH - 1].last && lane == LANES - 1;
    end
  end

  (* keep *) always_ff @(posedge gated_clk) red_first_row <= !reset_color && first_row_next;
  (* keep *) always_ff @(posedge gated_clk) red_output_first <= reset_color ? '0 : output_first_next;
  (* keep *) always_ff @(posedge gated_clk) red_output_last <= reset_color ? '0 : output_last_next;
  (* keep *) always_ff @(posedge gated_clk) blue_first_row <= !reset_color && first_row_next;
  (* keep *) always_ff @(posedge gated_clk) blue_output_first <= reset_color ? '0 : output_first_next;
  (* keep *) always_ff @(posedge gated_clk) blue_output_last <= reset_color ? '0 : output_last_next;

  // Check the copies against the delay line
  always_ff @(posedge clk) begin
    if (!reset_color) begin
      assert (red_first_row == (info[COEFF_DEPTH].row_valid[4] & ~info[COEFF_DEPTH].row_valid[5]));
      assert (blue_first_row == red_first_row);
      assert (red_output_first == (LANES)'(info[COEFF_DEPTH].first));
      assert (blue_output_first == red_output_first);
      assert (red_output_last == (LANES)'(info[COEFF_DEPTH].last) << (LANES - 1));
      assert (blue_output_last == red_output_last);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic odd_row;
      logic odd_column;

      odd_row = info[COEFF_DEPTH].odd_row;
      odd_column = (LANES == 1) ? info[COEFF_DEPTH].phase[0] : lane[0];
      red_sum_previous_a[lane] = red_previous_sum[lane][15:0];
      red_sum_previous_b[lane] = red_previous_sum[lane][31:16];
      blue_sum_previous_a[lane] = blue_previous_sum[lane][15:0];
      blue_sum_previous_b[lane] = blue_previous_sum[lane][31:16];
      guide_centre[lane] = centre_at_coeff[lane].green;
      sample[lane] = centre_at_coeff[lane].sample;
      red_site[lane] = ~odd_row & ~odd_column;
      red_corrected_site[lane] = ~odd_row & odd_column;
      blue_site[lane] = odd_row & odd_column;
      blue_corrected_site[lane] = odd_row & ~odd_column;
    end
  end

  hdr_filter_output #(
    .LANES(LANES)
  ) u_red_output (
    .clk           (clk),
    .reset         (reset_color),
    .advance       (advance_color),
    .test_enable   (test_enable),
    .coeff_a       (red_coeff_a),
    .coeff_b       (red_coeff_b),
    .column_first  (red_output_first),
    .column_last   (red_output_last),
    .first_row     (red_first_row),
    .sum_previous_a(red_sum_previous_a),
    .sum_previous_b(red_sum_previous_b),
    .guide_centre  (guide_centre),
    .sample        (sample),
    .sample_site   (red_site),
    .corrected_site(red_corrected_site),
    .sum_a         (red_sum_a),
    .sum_b         (red_sum_b),
    .result        (red_refined)
  );

  hdr_filter_output #(
    .LANES(LANES)
  ) u_blue_output (
    .clk           (clk),
    .reset         (reset_color),
    .advance       (advance_color),
    .test_enable   (test_enable),
    .coeff_a       (blue_coeff_a),
    .coeff_b       (blue_coeff_b),
    .column_first  (blue_output_first),
    .column_last   (blue_output_last),
    .first_row     (blue_first_row),
    .sum_previous_a(blue_sum_previous_a),
    .sum_previous_b(blue_sum_previous_b),
    .guide_centre  (guide_centre),
    .sample        (sample),
    .sample_site   (blue_site),
    .corrected_site(blue_corrected_site),
    .sum_a         (blue_sum_a),
    .sum_b         (blue_sum_b),
    .result        (blue_refined)
  );

  // Write the new column sums to C2 and C3
  logic [LANES-1:0][31:0] red_new_sums;
  logic [LANES-1:0][31:0] blue_new_sums;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      red_new_sums[lane] = {red_sum_b[lane], red_sum_a[lane]};
      blue_new_sums[lane] = {blue_sum_b[lane], blue_sum_a[lane]};
    end
  end

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, SUM_DEPTH - SUM_READ_DEPTH))
  ) u_c2_gather (
    .clk          (clk),
    .reset        (reset_color),
    .advance      (advance_color),
    .test_enable  (test_enable),
    .word_end     (info[SUM_DEPTH].valid && info[SUM_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[SUM_DEPTH].last),
    .fields       (red_new_sums),
    .write_request(c2_write_request),
    .address      (c2_write_address),
    .write_data   (c2_write_data)
  );

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, SUM_DEPTH - SUM_READ_DEPTH))
  ) u_c3_gather (
    .clk          (clk),
    .reset        (reset_color),
    .advance      (advance_color),
    .test_enable  (test_enable),
    .word_end     (info[SUM_DEPTH].valid && info[SUM_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[SUM_DEPTH].last),
    .fields       (blue_new_sums),
    .write_request(c3_write_request),
    .address      (c3_write_address),
    .write_data   (c3_write_data)
  );

  // Write the refined colours back to C0 and C1
  logic [LANES-1:0][31:0] red_new_rows;
  logic [LANES-1:0][31:0] blue_new_rows;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      red_new_rows[lane] = {colour_at_result[lane].red, red_refined[lane]};
      blue_new_rows[lane] = {colour_at_result[lane].blue, blue_refined[lane]};
    end
  end

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, RESULT_DEPTH - COLOR_READ_DEPTH))
  ) u_c0_gather (
    .clk          (clk),
    .reset        (reset_color),
    .advance      (advance_color),
    .test_enable  (test_enable),
    .word_end     (info[RESULT_DEPTH].valid && info[RESULT_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[RESULT_DEPTH].last),
    .fields       (red_new_rows),
    .write_request(c0_write_request),
    .address      (c0_write_address),
    .write_data   (c0_write_data)
  );

  hdr_word_gather #(
    .LANES(LANES),
    .LAG  (write_lag(LANES, RESULT_DEPTH - COLOR_READ_DEPTH))
  ) u_c1_gather (
    .clk          (clk),
    .reset        (reset_color),
    .advance      (advance_color),
    .test_enable  (test_enable),
    .word_end     (info[RESULT_DEPTH].valid && info[RESULT_DEPTH].phase == 2'(GROUPS - 1)),
    .line_end     (info[RESULT_DEPTH].last),
    .fields       (blue_new_rows),
    .write_request(c1_write_request),
    .address      (c1_write_address),
    .write_data   (c1_write_data)
  );

  // Register the output columns
  group_info_t result_info;

  assign result_info = info[RESULT_DEPTH];

  always_ff @(posedge gated_clk) begin
    if (reset_color) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_frame_first <= 1'b0;
    end else begin
      out_valid <= result_info.valid & result_info.row_valid[4];
      out_first <= result_info.first & result_info.row_valid[4];
      out_last <= result_info.last & result_info.row_valid[4];
      out_frame_first <= result_info.first & result_info.row_valid[4] & ~result_info.row_valid[5];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_pixel[lane] <= {blue_refined[lane], centre_at_result[lane].green, red_refined[lane]};
    end
  end

endmodule
