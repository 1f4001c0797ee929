// Guided filter unit test
`timescale 1ns/1ps

module hdr_filter_tb;
  import hdr_filter_pkg::*;

  parameter int LANES = 1;

  localparam int FILTER_DELAY = filter_delay(LANES);
  localparam int SUM_DELAY = sum_delay(LANES);
  localparam int OUTPUT_DELAY = output_delay(LANES);
  localparam int FIELDS = 28;

  typedef struct {
    int          line_number;
    int          gap;
    logic [15:0] epsilon;
    logic        first;
    logic        last;
    logic [4:0][11:0] guide;
    logic [4:0][11:0] inputs;
    logic [15:0] a;
    logic [15:0] b;
    logic        first_row;
    logic [15:0] previous_a;
    logic [15:0] previous_b;
    logic [15:0] guide_centre;
    logic [15:0] sample;
    logic        sample_site;
    logic        corrected_site;
    logic [15:0] sum_a;
    logic [15:0] sum_b;
    logic [15:0] result;
  } column_t;

  column_t columns [$];

  // Slot of each advance: the first column index of a group, or -1 for a bubble
  int slot_column [$];
  int advances = 0;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic advance = 1'b0;
  logic [15:0] epsilon = '0;

  logic [LANES-1:0][4:0][11:0] column_guide;
  logic [LANES-1:0][4:0][11:0] column_input;
  logic [LANES-1:0]            column_first;
  logic [LANES-1:0]            column_last;
  logic [LANES-1:0][15:0]      coeff_a;
  logic [LANES-1:0][15:0]      coeff_b;
  logic [LANES-1:0][15:0]      drive_a;
  logic [LANES-1:0][15:0]      drive_b;
  logic                        first_row;
  logic [LANES-1:0][15:0]      sum_previous_a;
  logic [LANES-1:0][15:0]      sum_previous_b;
  logic [LANES-1:0][15:0]      guide_centre;
  logic [LANES-1:0][15:0]      sample;
  logic [LANES-1:0]            sample_site;
  logic [LANES-1:0]            corrected_site;
  logic [LANES-1:0][15:0]      sum_a;
  logic [LANES-1:0][15:0]      sum_b;
  logic [LANES-1:0][15:0]      result;

  hdr_guided_filter #(.LANES(LANES)) u_filter (
    .clk         (clk),
    .reset       (reset),
    .advance     (advance),
    .test_enable (1'b0),
    .epsilon     (epsilon),
    .column_guide(column_guide),
    .column_input(column_input),
    .column_first(column_first),
    .column_last (column_last),
    .coeff_a     (coeff_a),
    .coeff_b     (coeff_b)
  );

  hdr_filter_output #(.LANES(LANES)) u_output (
    .clk           (clk),
    .reset         (reset),
    .advance       (advance),
    .test_enable   (1'b0),
    .coeff_a       (drive_a),
    .coeff_b       (drive_b),
    .column_first  (column_first),
    .column_last   (column_last),
    .first_row     (first_row),
    .sum_previous_a(sum_previous_a),
    .sum_previous_b(sum_previous_b),
    .guide_centre  (guide_centre),
    .sample        (sample),
    .sample_site   (sample_site),
    .corrected_site(corrected_site),
    .sum_a         (sum_a),
    .sum_b         (sum_b),
    .result        (result)
  );

  always #0.5 clk = ~clk;

  // Read the vectors
  task automatic read_vectors(string path);
    int handle;
    int values [FIELDS];
    int count;
    column_t column;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      count = 0;
      for (int k = 0; k < FIELDS; k++) begin
        count += $fscanf(handle, "%h", values[k]);
      end
      if (count != FIELDS) begin
        break;
      end
      column.line_number = values[0];
      column.gap = values[1];
      column.first = values[3][0];
      column.last = values[4][0];
      column.epsilon = values[5][15:0];
      for (int row = 0; row < 5; row++) begin
        column.guide[row] = values[6 + row][11:0];
        column.inputs[row] = values[11 + row][11:0];
      end
      column.a = values[16][15:0];
      column.b = values[17][15:0];
      column.first_row = values[18][0];
      column.previous_a = values[19][15:0];
      column.previous_b = values[20][15:0];
      column.guide_centre = values[21][15:0];
      column.sample = values[22][15:0];
      column.sample_site = values[23][0];
      column.corrected_site = values[24][0];
      column.sum_a = values[25][15:0];
      column.sum_b = values[26][15:0];
      column.result = values[27][15:0];
      columns.push_back(column);
    end
    $fclose(handle);
  endtask

  // Drive a column group, or random data with flags low for a bubble
  task automatic drive_slot(int index);
    for (int lane = 0; lane < LANES; lane++) begin
      if (index >= 0) begin
        column_t column;
        column = columns[index + lane];
        column_guide[lane] = column.guide;
        column_input[lane] = column.inputs;
        column_first[lane] = column.first;
        column_last[lane] = column.last;
        drive_a[lane] = column.a;
        drive_b[lane] = column.b;
        first_row = column.first_row;
        sum_previous_a[lane] = column.previous_a;
        sum_previous_b[lane] = column.previous_b;
        guide_centre[lane] = column.guide_centre;
        sample[lane] = column.sample;
        sample_site[lane] = column.sample_site;
        corrected_site[lane] = column.corrected_site;
      end else begin
        for (int row = 0; row < 5; row++) begin
          column_guide[lane][row] = 12'($urandom);
          column_input[lane][row] = 12'($urandom);
        end
        column_first[lane] = 1'b0;
        column_last[lane] = 1'b0;
        drive_a[lane] = 16'($urandom);
        drive_b[lane] = 16'($urandom);
        first_row = 1'($urandom);
        sum_previous_a[lane] = 16'($urandom);
        sum_previous_b[lane] = 16'($urandom);
        guide_centre[lane] = 16'($urandom);
        sample[lane] = 16'($urandom);
        sample_site[lane] = 1'($urandom);
        corrected_site[lane] = 1'($urandom);
      end
    end
  endtask

  // Compare the outputs of the group that entered delay advances ago
  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic check_output(string name, int delay, logic [LANES-1:0][15:0] actual, int field,
                              logic count);
    int slot;
    slot = advances - delay;
    if (slot < 0 || slot_column[slot] < 0) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      column_t column;
      logic [15:0] expected;
      column = columns[slot_column[slot] + lane];
      case (field)
        0: expected = column.a;
        1: expected = column.b;
        2: expected = column.sum_a;
        3: expected = column.sum_b;
        default: expected = column.result;
      endcase
      if (actual[lane] !== expected) begin
        failed++;
        if (reported < 20) begin
          reported++;
          $display("MISMATCH %s line %0d column %0d: got %h, expected %h (advance %0d)", name,
                   column.line_number, slot_column[slot] + lane, actual[lane], expected, advances);
        end
      end else if (count) begin
        passed++;
      end
    end
  endtask

  task automatic check_all(logic count);
    check_output("a", FILTER_DELAY, coeff_a, 0, count);
    check_output("b", FILTER_DELAY, coeff_b, 1, count);
    check_output("sum_a", SUM_DELAY, sum_a, 2, count);
    check_output("sum_b", SUM_DELAY, sum_b, 3, count);
    check_output("result", OUTPUT_DELAY, result, 4, count);
  endtask

  // Run the schedule with random stalls and bubbles
  initial begin
    string path;
    int    stall_percent;
    int    slot;
    int    index;
    int    flush;
    logic  advanced;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "filter_lanes1.txt";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    read_vectors(path);
    $display("read %0d columns from %s, LANES %0d, delays filter %0d sum %0d output %0d",
             columns.size(), path, LANES, FILTER_DELAY, SUM_DELAY, OUTPUT_DELAY);

    // Build the slot sequence
    index = 0;
    while (index < columns.size()) begin
      if (columns[index].first) begin
        int bubbles;
        case ($urandom_range(3))
          0: bubbles = 0;
          1: bubbles = $urandom_range(1, 3);
          2: bubbles = $urandom_range(4, 12);
          default: bubbles = $urandom_range(13, 40);
        endcase
        if (bubbles < columns[index].gap) begin
          bubbles = columns[index].gap;
        end
        repeat (bubbles) slot_column.push_back(-1);
      end
      slot_column.push_back(index);
      index += LANES;
    end
    flush = OUTPUT_DELAY + FILTER_DELAY + 4;
    repeat (flush) slot_column.push_back(-1);

    // Reset with advance low, then run
    drive_slot(-1);
    repeat (4) @(negedge clk);
    reset = 1'b0;

    slot = 0;
    advanced = 1'b0;
    while (slot < slot_column.size()) begin
      @(negedge clk);
      check_all(advanced);
      advance = ($urandom_range(99) >= stall_percent);
      if (advance) begin
        if (slot_column[slot] >= 0) begin
          epsilon = columns[slot_column[slot]].epsilon;
        end
        drive_slot(slot_column[slot]);
      end else begin
        drive_slot(-1);
      end
      @(posedge clk);
      advanced = advance;
      if (advance) begin
        slot++;
        advances++;
        if (advances % 2000 == 0) begin
          $display("  %0d advances, %0d checks passed, %0d failed", advances, passed, failed);
        end
      end
    end
    @(negedge clk);
    check_all(advanced);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("FILTER UNIT PASS");
    end else begin
      $display("FILTER UNIT FAIL");
    end
    $finish;
  end

endmodule
