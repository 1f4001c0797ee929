diff --git a/rtl/hdr_color_refine.sv b/rtl/hdr_color_refine.sv
index 1a67b72..b95e02d 100644
--- a/rtl/hdr_color_refine.sv
+++ b/rtl/hdr_color_refine.sv
@@ -673,7 +673,32 @@ module hdr_color_refine
     .write_data   (c1_write_data)
   );
 
+  // Mark the frame's last row
+  // row_valid[3] is low under row_valid[4] only in the fourth flush line after a final line, so a frame
+  // cut short by a start of frame or a reset is never marked. The descriptors carry row_valid[3] to
+  // depth 1 only, so the mark is taken there on each row's last column and held until that column
+  // reaches the output register.
+  logic frame_last_row;
+
+  always_ff @(posedge gated_clk) begin
+    if (reset_color) begin
+      frame_last_row <= 1'b0;
+    end else if (info[1].last) begin
+      frame_last_row <= info[1].row_valid[4] & ~info[1].row_valid[3];
+    end
+  end
+
+  // Check that one row's last column at a time lies between depth 1 and the output
+  always_ff @(posedge clk) begin
+    if (!reset_color) begin
+      for (int depth = 2; depth <= RESULT_DEPTH; depth++) begin
+        assert (!(info[1].last && info[depth].last));
+      end
+    end
+  end
+
   // Register the output columns
+  // out_frame_first also marks the last column of the frame's last row.
   group_info_t result_info;
 
   assign result_info = info[RESULT_DEPTH];
@@ -688,7 +713,8 @@ module hdr_color_refine
       out_valid <= result_info.valid & result_info.row_valid[4];
       out_first <= result_info.first & result_info.row_valid[4];
       out_last <= result_info.last & result_info.row_valid[4];
-      out_frame_first <= result_info.first & result_info.row_valid[4] & ~result_info.row_valid[5];
+      out_frame_first <= (result_info.first & result_info.row_valid[4] & ~result_info.row_valid[5])
+                         | (result_info.last & result_info.row_valid[4] & frame_last_row);
     end
   end
 
diff --git a/rtl/hdr_control.sv b/rtl/hdr_control.sv
index 645095d..c5e0307 100644
--- a/rtl/hdr_control.sv
+++ b/rtl/hdr_control.sv
@@ -22,6 +22,7 @@ module hdr_control
   output logic        line_error_event,
   output logic        frame_error_event,
   output logic        output_stall_event,
+  output logic        frame_done_event,
 
   // Input side
   input  logic        frame_capture,
@@ -53,6 +54,7 @@ module hdr_control
   input  logic        output_taken,
   input  logic        output_pending,
   input  logic        output_stall,
+  input  logic        frame_done,
 
   // Slot bus
   output logic [1:0]  slot_kind,
@@ -330,6 +332,7 @@ module hdr_control
   logic line_error_hold;
   logic frame_error_hold;
   logic output_stall_hold;
+  logic frame_done_hold;
 
   always_ff @(posedge clk) begin
     if (reset_control) begin
@@ -343,9 +346,11 @@ module hdr_control
     line_error_hold <= line_error;
     frame_error_hold <= frame_error;
     output_stall_hold <= output_stall;
+    frame_done_hold <= frame_done;
     line_error_event <= line_error || line_error_hold;
     frame_error_event <= frame_error || frame_error_hold;
     output_stall_event <= output_stall || output_stall_hold;
+    frame_done_event <= frame_done || frame_done_hold;
   end
 
 endmodule
diff --git a/rtl/hdr_pkg.sv b/rtl/hdr_pkg.sv
index 40f0390..4271c7c 100644
--- a/rtl/hdr_pkg.sv
+++ b/rtl/hdr_pkg.sv
@@ -2,7 +2,7 @@
 
 package hdr_pkg;
 
-  localparam int VERSION = 1;
+  localparam int VERSION = 2;
 
   // Raw level taken as clipped
   localparam int CLIP_LEVEL = 4032;
diff --git a/rtl/hdr_regs.sv b/rtl/hdr_regs.sv
index a85904c..b97182b 100644
--- a/rtl/hdr_regs.sv
+++ b/rtl/hdr_regs.sv
@@ -33,7 +33,8 @@ module hdr_regs #(
   input  logic        compute_reset,
   input  logic        line_error_event,
   input  logic        frame_error_event,
-  input  logic        output_stall_event
+  input  logic        output_stall_event,
+  input  logic        frame_done_event
 );
 
   localparam logic [5:0] CTRL_OFFSET = 6'h00;
@@ -66,9 +67,9 @@ module hdr_regs #(
   logic        write_response_valid;
   logic        read_data_valid;
   logic [5:0]  write_offset;
-  logic [2:0]  sticky_status;
-  logic [2:0]  status_events;
-  logic [2:0]  status_clear;
+  logic [3:0]  sticky_status;
+  logic [3:0]  status_events;
+  logic [3:0]  status_clear;
   logic [31:0] read_value;
   logic        read_named;
   logic        write_named;
@@ -200,12 +201,12 @@ module hdr_regs #(
 
   // Sticky status
   // An event in the cycle of a clearing write wins, so the bit stays set.
-  assign status_events = {output_stall_event, frame_error_event, line_error_event};
-  assign status_clear = (write_taken && write_offset == STATUS_OFFSET && write_strobe[0]) ? write_data[4:2] : 3'b000;
+  assign status_events = {frame_done_event, output_stall_event, frame_error_event, line_error_event};
+  assign status_clear = (write_taken && write_offset == STATUS_OFFSET && write_strobe[0]) ? write_data[5:2] : 4'b0000;
 
   always_ff @(posedge lite_clk) begin
     if (reset) begin
-      sticky_status <= 3'b000;
+      sticky_status <= 4'b0000;
     end else begin
       sticky_status <= (sticky_status & ~status_clear) | status_events;
     end
@@ -215,7 +216,7 @@ module hdr_regs #(
   always_comb begin
     case (pending_offset)
       CTRL_OFFSET: read_value = {31'd0, ctrl_enable};
-      STATUS_OFFSET: read_value = {27'd0, sticky_status, compute_reset, busy};
+      STATUS_OFFSET: read_value = {26'd0, sticky_status, compute_reset, busy};
       RATIO_OFFSET: read_value = {20'd0, ratio};
       EPSILON_OFFSET: read_value = {16'd0, epsilon};
       STRIPE_WIDTH_OFFSET: read_value = {21'd0, stripe_width};
diff --git a/rtl/hdr_stream_out.sv b/rtl/hdr_stream_out.sv
index d1bdbcd..019bbd9 100644
--- a/rtl/hdr_stream_out.sv
+++ b/rtl/hdr_stream_out.sv
@@ -29,7 +29,8 @@ module hdr_stream_out
   output logic                   output_ready_taken,
   output logic                   output_ready_held,
   output logic                   output_pending,
-  output logic                   output_stall
+  output logic                   output_stall,
+  output logic                   frame_done
 );
 
   localparam int PADDING = output_padding(LANES, hdr_stage_pkg::stage_delay(LANES));
@@ -86,6 +87,8 @@ module hdr_stream_out
   assign column = column_taps[PADDING];
 
   // Pair the columns into beats
+  // frame_first on a row's last column marks the frame's last beat. A row holds at least 128 pixels,
+  // so its first column is never its last, and the even column of a beat never carries last.
   logic  push;
   beat_t beat;
 
@@ -122,7 +125,7 @@ module hdr_stream_out
     assign beat = '{last: column.last, frame_first: even_frame_first, data: {column.pixel[0], even_pixel}};
   end else begin : g_double
     assign push = advance && column_valid;
-    assign beat = '{last: column.last, frame_first: column.frame_first, data: column.pixel};
+    assign beat = '{last: column.last, frame_first: column.frame_first && !column.last, data: column.pixel};
   end
 
   // Buffer two beats at the port
@@ -194,10 +197,25 @@ module hdr_stream_out
   assign output_pending = port_valid || skid_valid;
   assign output_stall = port_valid && !reset_entry && !m_axis_tready;
 
+  // Flag the frame's last beat while it waits in the buffer
+  // Beats with tlast lie at least 64 beats apart, so one flag, taken as such a beat is pushed, serves both
+  // entries, and one left by a beat that a reset dropped is replaced before it is read. The flag stays out
+  // of beat_t, so that the beat registers keep their bit indices.
+  logic frame_end_pending;
+
+  always_ff @(posedge clk) begin
+    if (push && column.last) begin
+      frame_end_pending <= column.frame_first;
+    end
+  end
+
+  assign frame_done = pop && port_beat.last && frame_end_pending;
+
   // Check the buffer
   always_ff @(posedge clk) begin
     if (!reset) begin
       assert (!(push && skid_valid && !port_free));
+      assert (!(push && column.last && ((port_valid && port_beat.last) || (skid_valid && skid_beat.last))));
     end
   end
 
diff --git a/rtl/whitchurch_hdr.sv b/rtl/whitchurch_hdr.sv
index 665dbb3..4955db8 100644
--- a/rtl/whitchurch_hdr.sv
+++ b/rtl/whitchurch_hdr.sv
@@ -80,6 +80,7 @@ module whitchurch_hdr #(
   logic        line_error_event;
   logic        frame_error_event;
   logic        output_stall_event;
+  logic        frame_done_event;
 
   hdr_regs #(
     .LANES(LANES)
@@ -112,7 +113,8 @@ module whitchurch_hdr #(
     .compute_reset     (compute_reset),
     .line_error_event  (line_error_event),
     .frame_error_event (frame_error_event),
-    .output_stall_event(output_stall_event)
+    .output_stall_event(output_stall_event),
+    .frame_done_event  (frame_done_event)
   );
 
   // Sequencer
@@ -140,6 +142,7 @@ module whitchurch_hdr #(
   logic                        output_ready_held;
   logic                        output_pending;
   logic                        output_stall;
+  logic                        frame_done;
   logic [1:0]                  slot_kind;
   logic [9:0]                  slot_group;
   logic                        slot_first;
@@ -174,6 +177,7 @@ module whitchurch_hdr #(
     .line_error_event  (line_error_event),
     .frame_error_event (frame_error_event),
     .output_stall_event(output_stall_event),
+    .frame_done_event  (frame_done_event),
     .frame_capture     (frame_capture),
     .frame_active      (frame_active),
     .line_error        (line_error),
@@ -199,6 +203,7 @@ module whitchurch_hdr #(
     .output_taken      (m_axis_tready),
     .output_pending    (output_pending),
     .output_stall      (output_stall),
+    .frame_done        (frame_done),
     .slot_kind         (slot_kind),
     .slot_group        (slot_group),
     .slot_first        (slot_first),
@@ -346,7 +351,8 @@ module whitchurch_hdr #(
     .output_ready_taken(output_ready_taken),
     .output_ready_held (output_ready_held),
     .output_pending (output_pending),
-    .output_stall   (output_stall)
+    .output_stall   (output_stall),
+    .frame_done     (frame_done)
   );
 
 endmodule
