// Refinement stage testbench

module hdr_stages_tb;

  import hdr_filter_pkg::*;
  import hdr_stage_pkg::*;

  parameter int LANES = 1;
  parameter int MAX_SLOTS = 1 << 17;
  parameter int MAX_GROUPS = 1 << 15;

  localparam int REFINE_DELAY = refine_delay(LANES);
  localparam int STAGE_DELAY = stage_delay(LANES);
  localparam int COEFF_DEPTH = WINDOW_DEPTH + filter_delay(LANES);
  localparam int SUM_DEPTH = COEFF_DEPTH + sum_delay(LANES);

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic advance = 1'b0;

  always #1 clk = ~clk;

  // Vectors
  logic [255:0] slots [MAX_SLOTS];
  logic [319:0] green_expect [MAX_GROUPS];
  logic [575:0] output_expect [MAX_GROUPS];
  logic [31:0]  params [3];
  string        folder;
  int           stall_percent;
  int           seed;

  // Slot bus
  logic [1:0]                  slot_kind;
  logic [9:0]                  slot_group;
  logic                        slot_first;
  logic                        slot_last;
  logic [LANES-1:0][4:0][15:0] slot_rows;
  logic [6:0]                  slot_row_valid;
  logic                        slot_sof;
  logic [15:0]                 cfg_epsilon;

  group_info_t                 green_info;
  logic [LANES-1:0][4:0][15:0] green_rows;
  logic [LANES-1:0][2:0][15:0] green_samples;
  logic                        out_valid;
  logic [LANES-1:0][47:0]      out_pixel;
  logic                        out_first;
  logic                        out_last;
  logic                        out_frame_first;

  hdr_green_refine #(
    .LANES(LANES)
  ) u_green_refine (
    .clk           (clk),
    .reset_green   (reset),
    .advance_green (advance),
    .test_enable   (1'b0),
    .slot_kind     (slot_kind),
    .slot_group    (slot_group),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_rows     (slot_rows),
    .slot_row_valid(slot_row_valid),
    .slot_sof      (slot_sof),
    .cfg_epsilon   (cfg_epsilon),
    .green_info    (green_info),
    .green_rows    (green_rows),
    .green_samples (green_samples)
  );

  hdr_color_refine #(
    .LANES(LANES)
  ) u_color_refine (
    .clk            (clk),
    .reset_color    (reset),
    .advance_color  (advance),
    .test_enable    (1'b0),
    .cfg_epsilon    (cfg_epsilon),
    .green_info     (green_info),
    .green_rows     (green_rows),
    .green_samples  (green_samples),
    .out_valid      (out_valid),
    .out_pixel      (out_pixel),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_frame_first(out_frame_first)
  );

  // Drive one slot per advance
  int slot_count;
  int slot_index;
  int advances;
  int cycles;

  task automatic present_slot(int index);
    logic [255:0] word;

    word = (index < slot_count) ? slots[index] : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 5; row++) begin
        slot_rows[lane][row] <= word[16 * (5 * lane + row) +: 16];
      end
    end
    cfg_epsilon <= (index < slot_count) ? word[175:160] : cfg_epsilon;
    slot_kind <= word[177:176];
    slot_group <= word[187:178];
    slot_first <= word[188];
    slot_last <= word[189];
    slot_sof <= word[190];
    slot_row_valid <= word[197:191];
  endtask

  // A reset marker in the vectors holds reset for a few cycles and drops the rest of its frame
  int reset_cycles;
  int dropped_frame = -1;

  function automatic bit reset_marker(int index);
    return index < slot_count && slots[index][177:176] == 2'd3;
  endfunction

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (reset_cycles > 0) begin
      reset_cycles <= reset_cycles - 1;
      reset <= reset_cycles > 1;
    end else if (!reset && advance && reset_marker(slot_index + 1)) begin
      $display("  advance %0d: compute reset in frame %0d", advances, slots[slot_index + 1][187:178]);
      dropped_frame <= int'(slots[slot_index + 1][187:178]);
      reset <= 1'b1;
      reset_cycles <= 6;
      advance <= 1'b0;
      advances <= advances + 1;
      slot_index <= slot_index + 2;
      present_slot(slot_index + 2);
    end else if (!reset) begin
      advance <= ($urandom % 100) >= stall_percent;
      if (advance) begin
        advances <= advances + 1;
        slot_index <= slot_index + 1;
        present_slot(slot_index + 1);
      end
    end
  end

  // Check the stage outputs
  int green_index;
  int output_index;
  int coeff_index;
  int sum_index;
  int colour_coeff_index;
  int passed;
  int failed;
  bit reported;

  function automatic string green_context(int index, int lane);
    logic [319:0] word;
    logic [95:0]  values;

    word = green_expect[index];
    values = word[72 + 96 * lane +: 96];
    return $sformatf("frame %0d row %0d column %0d (slot %0d): model a %0d b %0d S_a %0d S_b %0d q %0d G' %0d",
                     word[39:24], word[55:40], word[71:56] + 16'(lane), word[23:0],
                     $signed(values[15:0]), $signed(values[31:16]), $signed(values[47:32]),
                     $signed(values[63:48]), values[79:64], values[95:80]);
  endfunction

  function automatic string colour_context(int index, int lane, int channel);
    logic [575:0] word;
    logic [95:0]  values;

    word = output_expect[index];
    values = word[80 + 224 * lane + 16 + 96 * channel +: 96];
    return $sformatf("frame %0d row %0d column %0d (slot %0d): model %s a %0d b %0d S_a %0d S_b %0d q %0d out %0d",
                     word[39:24], word[55:40], word[71:56] + 16'(lane), word[23:0],
                     (channel == 0) ? "red" : "blue",
                     $signed(values[15:0]), $signed(values[31:16]), $signed(values[47:32]),
                     $signed(values[63:48]), values[79:64], values[95:80]);
  endfunction

  task automatic record(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (!reported || failed <= 5) begin
        $display("MISMATCH at advance %0d: %s", advances, message);
      end
      reported = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (reset && dropped_frame >= 0) begin
      while (coeff_index < int'(params[1]) && int'(green_expect[coeff_index][39:24]) == dropped_frame) coeff_index++;
      while (sum_index < int'(params[1]) && int'(green_expect[sum_index][39:24]) == dropped_frame) sum_index++;
      while (green_index < int'(params[1]) && int'(green_expect[green_index][39:24]) == dropped_frame) green_index++;
      while (colour_coeff_index < int'(params[2])
             && int'(output_expect[colour_coeff_index][39:24]) == dropped_frame) colour_coeff_index++;
      while (output_index < int'(params[2]) && int'(output_expect[output_index][39:24]) == dropped_frame) output_index++;
    end
    if (!reset && advance) begin

      // Coefficients of the green filter
      if (u_green_refine.info[COEFF_DEPTH].valid && u_green_refine.info[COEFF_DEPTH].row_valid[2]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [95:0] values;

          values = green_expect[coeff_index][72 + 96 * lane +: 96];
          record(u_green_refine.coeff_a[lane] == values[15:0] && u_green_refine.coeff_b[lane] == values[31:16],
                 $sformatf("green a %0d b %0d, %s", $signed(u_green_refine.coeff_a[lane]),
                           $signed(u_green_refine.coeff_b[lane]), green_context(coeff_index, lane)));
        end
        coeff_index++;
      end

      // Column sums of the green filter
      if (u_green_refine.info[SUM_DEPTH].valid && u_green_refine.info[SUM_DEPTH].row_valid[2]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [95:0] values;

          values = green_expect[sum_index][72 + 96 * lane +: 96];
          record(u_green_refine.sum_a[lane] == values[47:32] && u_green_refine.sum_b[lane] == values[63:48],
                 $sformatf("green S_a %0d S_b %0d, %s", $signed(u_green_refine.sum_a[lane]),
                           $signed(u_green_refine.sum_b[lane]), green_context(sum_index, lane)));
        end
        sum_index++;
      end

      // Refined green at the stage boundary
      if (green_info.valid && green_info.row_valid[2]) begin
        logic [319:0] word;

        word = green_expect[green_index];
        record(slot_index == int'(word[23:0]) + REFINE_DELAY,
               $sformatf("green group at slot %0d, expected %0d, %s", slot_index,
                         int'(word[23:0]) + REFINE_DELAY, green_context(green_index, 0)));
        for (int lane = 0; lane < LANES; lane++) begin
          record(green_rows[lane][0] == word[72 + 96 * lane + 80 +: 16],
                 $sformatf("G' %0d, %s", green_rows[lane][0], green_context(green_index, lane)));
        end
        green_index++;
      end

      // Coefficients of the red and blue filters
      if (u_color_refine.info[COEFF_DEPTH].valid && u_color_refine.info[COEFF_DEPTH].row_valid[4]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [95:0] red_values;
          logic [95:0] blue_values;

          red_values = output_expect[colour_coeff_index][80 + 224 * lane + 16 +: 96];
          blue_values = output_expect[colour_coeff_index][80 + 224 * lane + 112 +: 96];
          record(u_color_refine.red_coeff_a[lane] == red_values[15:0]
                 && u_color_refine.red_coeff_b[lane] == red_values[31:16],
                 $sformatf("red a %0d b %0d, %s", $signed(u_color_refine.red_coeff_a[lane]),
                           $signed(u_color_refine.red_coeff_b[lane]),
                           colour_context(colour_coeff_index, lane, 0)));
          record(u_color_refine.blue_coeff_a[lane] == blue_values[15:0]
                 && u_color_refine.blue_coeff_b[lane] == blue_values[31:16],
                 $sformatf("blue a %0d b %0d, %s", $signed(u_color_refine.blue_coeff_a[lane]),
                           $signed(u_color_refine.blue_coeff_b[lane]),
                           colour_context(colour_coeff_index, lane, 1)));
        end
        colour_coeff_index++;
      end

      // Output columns
      if (out_valid) begin
        logic [575:0] word;
        logic [2:0]   flags;

        word = output_expect[output_index];
        flags = word[74:72];
        record(slot_index == int'(word[23:0]) + STAGE_DELAY,
               $sformatf("output group at slot %0d, expected %0d, %s", slot_index,
                         int'(word[23:0]) + STAGE_DELAY, colour_context(output_index, 0, 0)));
        record({out_frame_first, out_last, out_first} == flags,
               $sformatf("flags %b, expected %b, %s", {out_frame_first, out_last, out_first}, flags,
                         colour_context(output_index, 0, 0)));
        for (int lane = 0; lane < LANES; lane++) begin
          logic [223:0] values;

          values = word[80 + 224 * lane +: 224];
          record(out_pixel[lane][31:16] == values[15:0],
                 $sformatf("G' %0d, expected %0d, %s", out_pixel[lane][31:16], values[15:0],
                           colour_context(output_index, lane, 0)));
          record(out_pixel[lane][15:0] == values[16 + 80 +: 16],
                 $sformatf("R' %0d, %s", out_pixel[lane][15:0], colour_context(output_index, lane, 0)));
          record(out_pixel[lane][47:32] == values[112 + 80 +: 16],
                 $sformatf("B' %0d, %s", out_pixel[lane][47:32], colour_context(output_index, lane, 1)));
        end
        output_index++;
      end
    end
  end

  // Run the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/stages/vectors_1";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/slots.hex"}, slots);
    $readmemh({folder, "/green.hex"}, green_expect);
    $readmemh({folder, "/outputs.hex"}, output_expect);
    slot_count = int'(params[0]);
    $display("stages testbench: LANES %0d, %0d slots, %0d green groups, %0d output groups, %0d%% stalls",
             LANES, slot_count, params[1], params[2], stall_percent);
    $display("stage delays: refine %0d, total %0d advances", REFINE_DELAY, STAGE_DELAY);

    slot_index = 0;
    advances = 0;
    cycles = 0;
    present_slot(0);
    repeat (8) @(posedge clk);
    reset <= 1'b0;

    while (slot_index < slot_count) begin
      @(posedge clk);
      if (cycles % 20000 == 0) begin
        $display("  cycle %0d: slot %0d of %0d, %0d groups checked, %0d outputs checked",
                 cycles, slot_index, slot_count, green_index, output_index);
      end
    end
    repeat (4 * STAGE_DELAY) @(posedge clk);

    record(green_index == int'(params[1]),
           $sformatf("%0d green groups seen, %0d expected", green_index, params[1]));
    record(output_index == int'(params[2]),
           $sformatf("%0d output groups seen, %0d expected", output_index, params[2]));
    $display("stages: %0d cycles, %0d advances", cycles, advances);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
