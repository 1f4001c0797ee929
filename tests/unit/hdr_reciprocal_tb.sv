// Reciprocal unit test
`timescale 1ns/1ps

module hdr_reciprocal_tb;
  import hdr_filter_pkg::*;

  logic [31:0] denominators [$];
  logic [15:0] expected_reciprocal [$];
  logic [4:0]  expected_exponent [$];

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        advance = 1'b0;
  logic [31:0] denominator = '0;
  logic [4:0]  exponent;
  logic [15:0] reciprocal;

  hdr_reciprocal u_reciprocal (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_enable(1'b0),
    .denominator(denominator),
    .exponent   (exponent),
    .reciprocal (reciprocal)
  );

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int advances = 0;

  // Compare both outputs with the values that entered their delay ago
  task automatic check_outputs(logic count);
    int slot;
    slot = advances - EXPONENT_DELAY;
    if (slot >= 0 && slot < denominators.size()) begin
      if (exponent !== expected_exponent[slot]) begin
        failed++;
        if (failed <= 20) begin
          $display("MISMATCH exponent den %h: got %0d, expected %0d", denominators[slot], exponent,
                   expected_exponent[slot]);
        end
      end else if (count) begin
        passed++;
      end
    end
    slot = advances - RECIPROCAL_DELAY;
    if (slot >= 0 && slot < denominators.size()) begin
      if (reciprocal !== expected_reciprocal[slot]) begin
        failed++;
        if (failed <= 20) begin
          $display("MISMATCH reciprocal den %h: got %h, expected %h", denominators[slot], reciprocal,
                   expected_reciprocal[slot]);
        end
      end else if (count) begin
        passed++;
      end
    end
  endtask

  initial begin
    string path;
    int    handle;
    int    count;
    logic [31:0] den;
    logic [31:0] y1;
    logic [31:0] e;
    logic        advanced;
    int          slot;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "reciprocal.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h %h %h", den, y1, e);
      if (count != 3) begin
        break;
      end
      denominators.push_back(den);
      expected_reciprocal.push_back(y1[15:0]);
      expected_exponent.push_back(e[4:0]);
    end
    $fclose(handle);
    $display("read %0d denominators from %s", denominators.size(), path);

    repeat (3) @(negedge clk);
    reset = 1'b0;

    slot = 0;
    advanced = 1'b0;
    while (slot < denominators.size() + RECIPROCAL_DELAY) begin
      @(negedge clk);
      check_outputs(advanced);
      advance = ($urandom_range(99) >= 20);
      denominator = (advance && slot < denominators.size()) ? denominators[slot] : $urandom;
      @(posedge clk);
      advanced = advance;
      if (advance) begin
        slot++;
        advances++;
        if (advances % 50000 == 0) begin
          $display("  %0d denominators, %0d checks passed, %0d failed", advances, passed, failed);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("RECIPROCAL UNIT PASS");
    end else begin
      $display("RECIPROCAL UNIT FAIL");
    end
    $finish;
  end

endmodule
