diff --git a/tests/unit/gen_stage_vectors.py b/tests/unit/gen_stage_vectors.py
index 86600c7..8029d47 100755
--- a/tests/unit/gen_stage_vectors.py
+++ b/tests/unit/gen_stage_vectors.py
@@ -133,8 +133,8 @@ class Run:
                 # colour output of row r - 4
                 y = r - 4
                 if 0 <= y < height:
-                    flags = int(group == 0) | int(group == groups - 1) << 1 \
-                        | int(group == 0 and y == 0) << 2
+                    frame_edge = (group == 0 and y == 0) or (group == groups - 1 and y == height - 1)
+                    flags = int(group == 0) | int(group == groups - 1) << 1 | int(frame_edge) << 2
                     fields = [(slot_index, 24), (index, 16), (y, 16), (x0, 16), (flags, 8)]
                     for lane in range(self.lanes):
                         x = x0 + lane
diff --git a/tests/unit/hdr_periphery_tb.sv b/tests/unit/hdr_periphery_tb.sv
index be2558f..8554074 100644
--- a/tests/unit/hdr_periphery_tb.sv
+++ b/tests/unit/hdr_periphery_tb.sv
@@ -47,6 +47,7 @@ module hdr_periphery_tb;
   logic                        line_error_event;
   logic                        frame_error_event;
   logic                        output_stall_event;
+  logic                        frame_done_event;
   logic                        frame_capture;
   logic                        frame_active;
   logic                        line_error;
@@ -71,6 +72,7 @@ module hdr_periphery_tb;
   logic                        output_ready_held;
   logic                        output_pending;
   logic                        output_stall;
+  logic                        frame_done;
   logic [1:0]                  slot_kind;
   logic [9:0]                  slot_group;
   logic                        slot_first;
@@ -115,6 +117,7 @@ module hdr_periphery_tb;
     .line_error_event  (line_error_event),
     .frame_error_event (frame_error_event),
     .output_stall_event(output_stall_event),
+    .frame_done_event  (frame_done_event),
     .frame_capture     (frame_capture),
     .frame_active      (frame_active),
     .line_error        (line_error),
@@ -140,6 +143,7 @@ module hdr_periphery_tb;
     .output_taken      (m_axis_tready),
     .output_pending    (output_pending),
     .output_stall      (output_stall),
+    .frame_done        (frame_done),
     .slot_kind         (slot_kind),
     .slot_group        (slot_group),
     .slot_first        (slot_first),
@@ -211,7 +215,8 @@ module hdr_periphery_tb;
 
   // Stand in for the two stages
   // Column x of row r - 4 leaves exactly STAGE_DELAY advances after the slot of column x of
-  // row r. Its pixels carry the slot's rows, so the check sees the whole row history.
+  // row r. Its pixels carry the slot's rows, so the check sees the whole row history. As in the
+  // colour stage, frame_first also marks the last column of the frame's last row.
   typedef struct packed {
     logic                   valid;
     logic                   first;
@@ -228,7 +233,8 @@ module hdr_periphery_tb;
     slot_column.valid = slot_kind == 2'd1 && slot_row_valid[4];
     slot_column.first = slot_first;
     slot_column.last = slot_last;
-    slot_column.frame_first = slot_first && slot_row_valid[4] && !slot_row_valid[5];
+    slot_column.frame_first = (slot_first && slot_row_valid[4] && !slot_row_valid[5])
+                              || (slot_last && slot_row_valid[4] && !slot_row_valid[3]);
     for (int lane = 0; lane < LANES; lane++) begin
       slot_column.pixel[lane][15:0] = slot_rows[lane][4];
       slot_column.pixel[lane][31:16] = slot_row_valid[2] ? slot_rows[lane][2] : 16'd0;
@@ -274,7 +280,8 @@ module hdr_periphery_tb;
     .output_ready_taken(output_ready_taken),
     .output_ready_held (output_ready_held),
     .output_pending (output_pending),
-    .output_stall   (output_stall)
+    .output_stall   (output_stall),
+    .frame_done     (frame_done)
   );
 
   // Stimulus
@@ -293,6 +300,7 @@ module hdr_periphery_tb;
     logic [95:0] data;
     logic        user;
     logic        last;
+    logic        frame_last;
     int          index;
   } expected_t;
 
@@ -303,6 +311,7 @@ module hdr_periphery_tb;
   logic      disabled_drop[MAX_BEATS];
   int        expected_line_errors = 0;
   int        expected_frame_errors = 0;
+  int        expected_frames_done = 0;
   int        failures = 0;
   int        seed = 1;
 
@@ -396,6 +405,7 @@ module hdr_periphery_tb;
     end
 
     rows_out = complete ? height : ((received > 4) ? received - 4 : 0);
+    expected_frames_done += int'(complete);
     for (int y = 0; y < rows_out; y++) begin
       for (int beat = 0; beat < width / 2; beat++) begin
         expected_t item;
@@ -414,6 +424,7 @@ module hdr_periphery_tb;
         end
         item.user = y == 0 && beat == 0;
         item.last = beat == width / 2 - 1;
+        item.frame_last = complete && y == height - 1 && item.last;
         item.index = beat_index_of[y][beat];
         expected.push_back(item);
       end
@@ -541,6 +552,10 @@ module hdr_periphery_tb;
     end
   endtask
 
+  function automatic logic want_frame_last(int index);
+    return index < expected.size() && expected[index].frame_last;
+  endfunction
+
   // Sink and checks
   // A positive back-pressure is the percentage of cycles with m_axis_tready low, and a
   // negative one holds it low.
@@ -609,10 +624,32 @@ module hdr_periphery_tb;
           latency_seen = int'(latency);
         end
       end
+      if (frame_done != want_frame_last(next_output)) begin
+        $display("FAIL: frame done %b at beat %0d, cycle %0d", frame_done, next_output, cycle);
+        failures++;
+      end
       next_output++;
+    end else if (frame_done) begin
+      $display("FAIL: frame done without an accepted beat at cycle %0d", cycle);
+      failures++;
     end
   end
 
+  // Count the frame-done pulses and check their stretch to two cycles
+  int   frames_done_seen = 0;
+  logic frame_done_held = 1'b0;
+  logic frame_done_older = 1'b0;
+
+  always @(posedge clk) begin
+    frames_done_seen += int'(frame_done);
+    if (rst_n && frame_done_event !== (frame_done_held || frame_done_older)) begin
+      $display("FAIL: frame done event %b at cycle %0d", frame_done_event, cycle);
+      failures++;
+    end
+    frame_done_older = frame_done_held;
+    frame_done_held = frame_done;
+  end
+
   // Input rate checks
   logic check_period = 1'b0;
   int   line_period = 0;
@@ -695,6 +732,10 @@ module hdr_periphery_tb;
                frame_errors_seen, expected_line_errors, expected_frame_errors);
       failures++;
     end
+    if (frames_done_seen != expected_frames_done) begin
+      $display("FAIL: %s: %0d frames done, expected %0d", name, frames_done_seen, expected_frames_done);
+      failures++;
+    end
     if (backpressure == 0) begin
       for (int index = first_beat; index < beats.size(); index++) begin
         if (disabled_drop[index] && accept_cycle[index] != offer_cycle[index]) begin
@@ -712,8 +753,8 @@ module hdr_periphery_tb;
       $display("FAIL: %s: BUSY still high after the last beat", name);
       failures++;
     end
-    $display("%s: %0d input beats, %0d output beats, latency %0d, %s", name,
-             beats.size() - first_beat, next_output, latency_seen,
+    $display("%s: %0d input beats, %0d output beats, %0d frames done, latency %0d, %s", name,
+             beats.size() - first_beat, next_output, frames_done_seen, latency_seen,
              failures == failures_before ? "pass" : "FAIL");
   endtask
 
@@ -725,8 +766,10 @@ module hdr_periphery_tb;
     latency_seen = -1;
     line_errors_seen = 0;
     frame_errors_seen = 0;
+    frames_done_seen = 0;
     expected_line_errors = 0;
     expected_frame_errors = 0;
+    expected_frames_done = 0;
     line_period = period_lanes_width / LANES + 32;
     latency_goal = 4 * line_period + 70;
   endtask
@@ -867,12 +910,17 @@ module hdr_periphery_tb;
       source_stop = 1'b0;
 
       $display("reset: %0d output beats before the reset", next_output);
+      if (frames_done_seen != 0) begin
+        $display("FAIL: reset: %0d frames done before the reset, expected 0", frames_done_seen);
+        failures++;
+      end
 
       // Offer the next start of frame in the first cycle after the reset
       next_beat = part_two;
       next_output = 0;
       check_latency = 1'b1;
       expected.delete();
+      expected_frames_done = 0;
       build_expected(part_two, beats.size());
       @(negedge clk);
       @(negedge clk);
@@ -887,6 +935,11 @@ module hdr_periphery_tb;
         $display("FAIL: reset: %0d output beats, expected %0d", next_output, expected.size());
         failures++;
       end
+      if (frames_done_seen != expected_frames_done) begin
+        $display("FAIL: reset: %0d frames done after the reset, expected %0d", frames_done_seen,
+                 expected_frames_done);
+        failures++;
+      end
       $display("reset: %0d output beats after the reset, latency %0d", next_output, latency_seen);
     end
 
diff --git a/tests/unit/hdr_regs_tb.sv b/tests/unit/hdr_regs_tb.sv
index f8184bf..1635e2d 100644
--- a/tests/unit/hdr_regs_tb.sv
+++ b/tests/unit/hdr_regs_tb.sv
@@ -7,6 +7,7 @@ module hdr_regs_tb;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [7:0] VERSION = 8'd2;
 
   logic        lite_clk = 1'b0;
   logic        reset = 1'b1;
@@ -38,6 +39,7 @@ module hdr_regs_tb;
   logic        line_error_event = 1'b0;
   logic        frame_error_event = 1'b0;
   logic        output_stall_event = 1'b0;
+  logic        frame_done_event = 1'b0;
 
   int          errors = 0;
   int          checks = 0;
@@ -73,7 +75,8 @@ module hdr_regs_tb;
     .compute_reset     (compute_reset),
     .line_error_event  (line_error_event),
     .frame_error_event (frame_error_event),
-    .output_stall_event(output_stall_event)
+    .output_stall_event(output_stall_event),
+    .frame_done_event  (frame_done_event)
   );
 
   always #1 lite_clk = ~lite_clk;
@@ -179,7 +182,7 @@ module hdr_regs_tb;
     read_register(8'h0c, 32'h0010, OKAY);
     read_register(8'h10, 32'd1024, OKAY);
     read_register(8'h14, 32'd1080, OKAY);
-    read_register(8'h18, {16'd0, 8'd1, 4'd0, 4'(LANES)}, OKAY);
+    read_register(8'h18, {16'd0, VERSION, 4'd0, 4'(LANES)}, OKAY);
   endtask
 
   initial begin
@@ -214,7 +217,7 @@ module hdr_regs_tb;
     write_register(8'h20, 32'hffffffff, 4'hf, SLVERR);
     read_register(8'h0b, 32'h080, OKAY);
     write_register(8'h18, 32'hffffffff, 4'hf, OKAY);
-    read_register(8'h19, {16'd0, 8'd1, 4'd0, 4'(LANES)}, OKAY);
+    read_register(8'h19, {16'd0, VERSION, 4'd0, 4'(LANES)}, OKAY);
 
     $display("byte strobes");
     write_register(8'h08, 32'h12345abc, 4'b0001, OKAY);
@@ -287,23 +290,29 @@ module hdr_regs_tb;
     output_stall_event <= 1'b1;
     @(posedge lite_clk);
     output_stall_event <= 1'b0;
-    read_register(8'h04, 32'h1c, OKAY);
+    frame_done_event <= 1'b1;
+    @(posedge lite_clk);
+    frame_done_event <= 1'b0;
+    read_register(8'h04, 32'h3c, OKAY);
     write_register(8'h04, 32'h00000007, 4'hf, OKAY);
-    read_register(8'h04, 32'h18, OKAY);
+    read_register(8'h04, 32'h38, OKAY);
     write_register(8'h04, 32'h000000ff, 4'b1110, OKAY);
-    read_register(8'h04, 32'h18, OKAY);
+    read_register(8'h04, 32'h38, OKAY);
     write_register(8'h04, 32'h00000008, 4'hf, OKAY);
+    read_register(8'h04, 32'h30, OKAY);
+    write_register(8'h04, 32'h00000020, 4'hf, OKAY);
     read_register(8'h04, 32'h10, OKAY);
 
     $display("event against a clearing write");
     @(posedge lite_clk);
     awaddr <= 8'h04;
-    wdata <= 32'h0000001c;
+    wdata <= 32'h0000003c;
     wstrb <= 4'hf;
     awvalid <= 1'b1;
     wvalid <= 1'b1;
     output_stall_event <= 1'b1;
     line_error_event <= 1'b1;
+    frame_done_event <= 1'b1;
     @(negedge lite_clk);
     expect_value("clearing write taken", awready & wready, 1'b1);
     @(posedge lite_clk);
@@ -311,9 +320,12 @@ module hdr_regs_tb;
     wvalid <= 1'b0;
     output_stall_event <= 1'b0;
     line_error_event <= 1'b0;
+    frame_done_event <= 1'b0;
     bready <= 1'b1;
     @(posedge lite_clk);
     bready <= 1'b0;
+    read_register(8'h04, 32'h34, OKAY);
+    write_register(8'h04, 32'h00000020, 4'hf, OKAY);
     read_register(8'h04, 32'h14, OKAY);
 
     $display("read in the cycle of an event");
@@ -336,6 +348,26 @@ module hdr_regs_tb;
     rready <= 1'b0;
     read_register(8'h04, 32'h1c, OKAY);
 
+    $display("read in the cycle of the frame-done event");
+    @(posedge lite_clk);
+    araddr <= 8'h04;
+    arvalid <= 1'b1;
+    frame_done_event <= 1'b1;
+    @(negedge lite_clk);
+    expect_value("status read taken", arready, 1'b1);
+    @(posedge lite_clk);
+    arvalid <= 1'b0;
+    frame_done_event <= 1'b0;
+    rready <= 1'b1;
+    @(negedge lite_clk);
+    @(negedge lite_clk);
+    expect_value("status data valid", rvalid, 1'b1);
+    expect_value("status with the frame-done event", rdata, 32'h3c);
+    @(posedge lite_clk);
+    rready <= 1'b0;
+    write_register(8'h04, 32'h00000020, 4'hf, OKAY);
+    read_register(8'h04, 32'h1c, OKAY);
+
     $display("write and read in one cycle");
     @(posedge lite_clk);
     awaddr <= 8'h08;
@@ -647,6 +679,11 @@ module hdr_regs_tb;
     read_register(8'h04, 32'h1c, OKAY);
 
     $display("lite reset");
+    @(posedge lite_clk);
+    frame_done_event <= 1'b1;
+    @(posedge lite_clk);
+    frame_done_event <= 1'b0;
+    read_register(8'h04, 32'h3c, OKAY);
     write_register(8'h00, 32'h1, 4'hf, OKAY);
     @(posedge lite_clk);
     awaddr <= 8'h14;
@@ -665,6 +702,7 @@ module hdr_regs_tb;
     @(posedge lite_clk);
     reset <= 1'b1;
     line_error_event <= 1'b1;
+    frame_done_event <= 1'b1;
     awvalid <= 1'b1;
     wvalid <= 1'b1;
     arvalid <= 1'b1;
@@ -672,6 +710,7 @@ module hdr_regs_tb;
     expect_quiet("lite reset");
     @(posedge lite_clk);
     line_error_event <= 1'b0;
+    frame_done_event <= 1'b0;
     @(negedge lite_clk);
     expect_quiet("lite reset");
     expect_registered_readies("lite reset");
