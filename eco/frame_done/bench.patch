diff --git a/doc/verification.rst b/doc/verification.rst
index 4936ac4..5ae902f 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -65,8 +65,9 @@ line.
        cycles before the beat is offered
    * - ``expect.hex``
      - output beat (128 bits)
-     - bits 95:0 ``tdata``, 96 ``tuser``, 97 ``tlast``, 123:100 the index of
-       the input beat with the same two pixels
+     - bits 95:0 ``tdata``, 96 ``tuser``, 97 ``tlast``, 98 set on the last
+       beat of a frame that is output whole, 123:100 the index of the input
+       beat with the same two pixels
    * - ``registers.hex``
      - register write (64 bits)
      - bits 31:0 data, 39:32 offset, 63:40 the input beat at which the write
@@ -76,8 +77,9 @@ line.
      - input beats, output beats, register writes, flags (bit 0 checks the
        latency), the first frame's ``STRIPE_WIDTH`` and ``FRAME_HEIGHT``, and
        for the reset cases the first input beat and the first output beat of
-       the second part, then for ``compute_reset`` the first input beat of
-       the short-reset frames
+       each part that follows a reset (words 6 and 7, then 8 and 9), then
+       for ``compute_reset`` the first input beat of the short-reset frames
+       (word 10)
 
 The idle cycles of a beat count from the acceptance of the previous beat, or
 from the start of streaming for beat 0. During them ``s_axis_tvalid`` is low.
@@ -110,7 +112,8 @@ Every run makes the following checks:
   ``P = STRIPE_WIDTH / LANES + 32`` of that beat's frame, plus the cycles in
   which that beat itself waited at the port with ``m_axis_tready`` low. LANES
   is read from CONFIG after reset. ``m_axis_tready`` stays high in these runs
-  except in the one-cycle stalls of ``narrow``.
+  except in the one-cycle stalls of ``narrow`` and while ``lite_reset`` holds
+  its last beat.
 - In every well-formed line of an enabled frame, a line's first beat must not
   be accepted earlier than ``P`` cycles after the previous line's first beat.
   At ``LANES = 1``, ``s_axis_tready`` must also be low in the cycle after each
@@ -118,10 +121,18 @@ Every run makes the following checks:
 - When the output is not back-pressured, every beat of a disabled frame after
   its first must be accepted in the cycle in which it is offered.
 - STATUS.BUSY must read 1 once the first output beat has left.
+- STATUS.FRAME_DONE must follow the frame-done events, as described below.
+  Every run but ``workload`` and ``registers`` reads STATUS back to back while
+  the case streams and judges FRAME_DONE in each read. After a read that shows
+  it set, the testbench writes 1 to FRAME_DONE, unless the last expected beat
+  has been accepted or the run is ``lite_reset``. Every whole frame must
+  therefore set it again, and no other frame may.
 - At the end, STATUS.COMPUTE_RESET must be 0. If the stream was well formed,
   BUSY, LINE_ERROR and FRAME_ERROR must be 0 as well. OUTPUT_STALL must be 1
-  exactly when the output was stalled. The read-write registers and CONFIG
-  must hold the values that the testbench's own register model predicts.
+  exactly when the output was stalled. FRAME_DONE must be 1 exactly when the
+  last frame-done event was neither cleared nor lost in a lite reset. The
+  read-write registers and CONFIG must hold the values that the testbench's
+  own register model predicts.
 - ``awready``, ``wready`` and ``arready`` must not change between two
   ``lite_clk`` edges. The testbench reads them before it changes any AXI4-Lite
   input, an eighth of a ``clk`` period after the change, and again in the
@@ -136,6 +147,28 @@ Every run makes the following checks:
 The testbench stops after ten errors. The first error is usually the one to
 read.
 
+Frame-done events
+~~~~~~~~~~~~~~~~~
+
+A frame-done event is the acceptance of an output beat that ``expect.hex``
+marks as the last beat of a frame output whole, or of the last beat of one of
+the zero frames of the ``registers`` run. Let ``A`` be the ``clk`` edge at
+which the beat is accepted, and ``L`` the first ``lite_clk`` edge at or after
+``A``. The interface specification sets FRAME_DONE at the first ``lite_clk``
+edge after ``A``, which is ``L`` when ``A`` falls between ``lite_clk`` edges
+and ``L + 2`` when ``A`` is itself a ``lite_clk`` edge. The testbench allows
+one ``lite_clk`` cycle of tolerance on this and accepts the event taken at
+``L`` or at ``L + 2`` in either case.
+A read of STATUS returns the value of the cycle after the one in which it is
+taken. A read taken at ``L - 2`` or earlier must therefore show FRAME_DONE
+clear, unless an earlier event left it set, and a read taken at ``L + 2`` or
+later must show it set. A W1C of FRAME_DONE taken at the edge that takes the
+event leaves it set. A lite reset clears FRAME_DONE and
+loses every event taken up to the edge at which the reset ends. Reads that
+these rules leave open are not judged. The ``registers`` run finds the exact
+edge of the event and checks it against reads and writes in every cycle
+around it.
+
 Runs
 ----
 
@@ -152,8 +185,11 @@ Runs
    * - ``+test=zero +case=zero``
      - Data and latency with RATIO and EPSILON at zero.
    * - ``+test=two_frames +case=two_frames``
-     - Two frames of different sizes, with register writes during the first.
-       Data and latency.
+     - Two back-to-back frames of different sizes at full rate, with register
+       writes during the first. Data and latency. FRAME_DONE must be set by
+       each frame, and the W1C after the first must clear it in between.
+       STATUS.BUSY must read 1 in every read from 16 cycles after the first
+       capture to 8 cycles before the last output beat.
    * - ``+test=narrow +case=narrow``
      - The narrowest stripe, with the source always offering. Data and
        latency. At ``LANES = 1``, six one-cycle stalls of ``m_axis_tready``,
@@ -166,20 +202,27 @@ Runs
        ``m_axis_tready``. STATUS.OUTPUT_STALL must read 1 at the end and 0
        after 1 is written to it.
    * - ``+test=compute_reset +case=compute_reset``
-     - A compute reset in the middle of the first frame's output, then
-       compute resets of one and two ``clk`` cycles, described below.
+     - A compute reset in the middle of the first frame's output and one at
+       the last beat of the third frame, then compute resets of one and two
+       ``clk`` cycles, described below.
    * - ``+test=lite_reset +case=lite_reset``
-     - A lite reset during the first frame, described below.
+     - A lite reset during the second frame and one that takes the fourth
+       frame's frame-done event, described below.
    * - ``+test=registers +case=registers``
      - The register file and the status events, described below, then the
        case's frame.
    * - ``+test=errors +case=errors``
      - Line and frame errors of the kinds that the interface specification
        lists (*Frame states and errors*). STATUS.LINE_ERROR and FRAME_ERROR
-       must read 1 at the end.
+       must read 1 at the end. Frame B is ended early by a start of frame
+       offered at the line period, inside the 70-cycle latency tail of its
+       last output row, and frame E by one offered 200 idle cycles later,
+       after that tail. Neither may set FRAME_DONE, and the whole frames after
+       them must.
    * - ``+test=disabled +case=disabled``
      - A frame captured with ``CTRL.ENABLE = 0``, whose beats must all be
-       accepted with nothing output, then an enabled frame.
+       accepted with nothing output and which must not set FRAME_DONE, then an
+       enabled frame, which must.
    * - ``+test=random +case=random +seed=3``
      - Random input gaps inside lines and light random back-pressure.
 
@@ -217,32 +260,44 @@ The ``workload`` run prints three figures for sign-off. With
 Compute reset
 ~~~~~~~~~~~~~
 
-The case holds two parts. Once half of the first part's output beats have
-been accepted, the sink holds ``m_axis_tready`` low. Any writes that
-``registers.hex`` gives for the second part's first beat are made during this
-stall, because that beat is offered the moment the reset ends. About 24 cycles
-later, on a ``lite_clk`` edge, ``rst_n`` goes low for five ``clk`` cycles.
-The testbench then checks that:
+The case holds four frames of 256 pixels a line, the first of ten lines and
+the others of eight, and the run makes two compute resets in them. Frames 2
+and 3 follow each other without a gap.
+
+For the first reset, once half of frame 1's output beats have been accepted,
+the sink holds ``m_axis_tready`` low. Any writes that ``registers.hex`` gives
+for frame 2's first beat are made during this stall, because that beat is
+offered the moment the reset ends. For the second reset, the sink holds the
+last beat of frame 3 at the port and raises ``m_axis_tready`` in the first
+cycle of the reset, the cycle in which the beat would otherwise be accepted.
+About 24 cycles after the stall begins, on a ``lite_clk`` edge ``S``,
+``rst_n`` goes low for five ``clk`` cycles. The testbench then checks that:
 
 - ``s_axis_tready`` and ``m_axis_tvalid`` are low in every cycle that begins
   at or after the edge following the first edge at which ``rst_n`` is sampled
   low, until the reset ends;
-- the beats output before the reset are a prefix of the first part, and no
-  beat of the first part leaves after it;
-- STATUS, read over AXI4-Lite throughout the reset, shows COMPUTE_RESET at
-  least once, and shows it clear afterwards;
-- the registers keep their values.
-
-The second part's start-of-frame beat is offered in the first cycle after the
-reset ends, which is the cycle that begins at the edge after the first edge
-at which ``rst_n`` is sampled high. It must be accepted at the end of that
-cycle. The second part is then checked with its latency.
-
-Once the second part has left, the run makes compute resets of exactly one
-and of exactly two ``clk`` cycles in twelve frames of 128 x 8 pixels. They
-start at the input beat that word 8 of ``params.hex`` gives, whose writes
-set STRIPE_WIDTH to 128 and RATIO and EPSILON back to their reset values.
-Each reset cuts an even frame, and the odd frame after it is checked whole.
+- the beats output before the reset are a prefix of the frame in flight, and
+  no beat of that frame leaves after it (for frame 3, every beat but the
+  held one);
+- a read of STATUS taken at ``S + 2`` shows COMPUTE_RESET;
+- a read of STATUS and a W1C of OUTPUT_STALL are both taken at ``S + 8``, in
+  the first ``lite_clk`` cycle after the reset, and the read shows
+  OUTPUT_STALL clear. A later read must show both OUTPUT_STALL and
+  COMPUTE_RESET clear;
+- the registers keep their values;
+- neither frame 1 nor frame 3 sets FRAME_DONE, while frames 2 and 4 do.
+
+The start-of-frame beat of the next frame is offered in the first cycle after
+the reset ends, which is the cycle that begins at the edge after the first
+edge at which ``rst_n`` is sampled high. It must be accepted at the end of
+that cycle. The frames after each reset are then checked with their latency.
+
+Once frame 4 has left, the run makes compute resets of exactly one and of
+exactly two ``clk`` cycles in twelve frames of 128 x 8 pixels. They start at
+the input beat that word 10 of ``params.hex`` gives, whose writes set
+STRIPE_WIDTH to 128 and RATIO and EPSILON back to their reset values. Each
+reset cuts an even frame, which must not set FRAME_DONE, and the odd frame
+after it is checked whole and must set it.
 For each length, one reset falls in each of these places:
 
 - in output row 0, with ``m_axis_tready`` high;
@@ -268,16 +323,26 @@ assertion stops the simulation at the next rising edge.
 Lite reset
 ~~~~~~~~~~
 
-In the middle of the first frame's input, ``lite_rst_n`` goes low for four
-``lite_clk`` cycles while the stream runs. In every ``lite_clk`` cycle that
+The case holds four frames of 256 x 8 pixels. Each lite reset starts on a
+``lite_clk`` edge ``S``, with ``lite_rst_n`` low for four ``lite_clk``
+cycles, so the reset ends at ``S + 12``. In every ``lite_clk`` cycle that
 begins at or after the edge following the first edge at which ``lite_rst_n``
 is sampled low, until the reset ends, ``awready``, ``wready``, ``arready``,
-``bvalid`` and ``rvalid`` must be low. A read of RATIO is offered
-in the first ``lite_clk`` cycle after the reset. ``arready`` must be high in
-that cycle, and the read must return the reset value 0x080. The first frame
-must still come out exactly. The second frame is captured with the reset value
-``ENABLE = 0`` and must produce no output. The third frame takes the writes
-that ``registers.hex`` gives for it and is checked with its latency.
+``bvalid`` and ``rvalid`` must be low. In the first ``lite_clk`` cycle after
+each reset, a read of RATIO and a write of EPSILON are offered. Both must be
+taken in that cycle, and the read must return the reset value 0x080.
+
+The first reset falls in line 3 of frame 2, while the stream runs. STATUS
+must show FRAME_DONE, set by frame 1, just before the reset and must show it
+clear after it. An input beat must be accepted in the first ``lite_clk``
+cycle after the reset. Frame 2 must still come out exactly and set FRAME_DONE,
+which the testbench then clears. Frame 3 is captured with the reset value
+``ENABLE = 0`` and must produce no output. Frame 4 takes the writes that
+``registers.hex`` gives for it and is checked with its latency.
+
+The sink holds frame 4's last beat at the port and starts the second reset.
+The beat is accepted at ``S + 6``, so its event falls at ``S + 6`` or
+``S + 8``, inside the reset, and must be lost. STATUS must then read 0.
 
 Register file and status events
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -310,7 +375,7 @@ A write response is therefore due one cycle after the write is taken, and read
 data two cycles after the read address. The other runs accept any legal
 AXI4-Lite latency. The run checks the following, in order:
 
-#. The reset value of every register, and CONFIG (bits 15:8 = 1, LANES of 1
+#. The reset value of every register, and CONFIG (bits 15:8 = 2, LANES of 1
    or 2, all other bits 0).
 #. Round trips through CTRL, RATIO, EPSILON, STRIPE_WIDTH and FRAME_HEIGHT,
    including STRIPE_WIDTH writes of 0x800 (reads 1024), 100 and 130 (both
@@ -353,8 +418,11 @@ AXI4-Lite latency. The run checks the following, in order:
 #. One-cycle stalls of the output, in both ``lite_clk`` phases, each of which
    must set OUTPUT_STALL. At ``LANES = 1`` a row leaves in the ``clk`` phase in
    which its line was accepted, so the lines of this part alternate phases.
-#. STATUS must read 0 after the frame. The registers are then set back to
-   their reset values and the case's writes and frame follow.
+#. STATUS must show FRAME_DONE alone after the frame.
+#. FRAME_DONE against reads and W1C writes at exact edges, which is described
+   below. STATUS must read 0 after it.
+#. The registers are then set back to their reset values, and the case's
+   writes and frame follow.
 
 A status event reaches STATUS in a lite cycle that depends on the design's
 pipeline, so the testbench first locates it. Lines 1 to 3 each send one short
@@ -368,6 +436,42 @@ with a W1C of LINE_ERROR taken in cycle ``v``, and LINE_ERROR must stay set.
 Line 5 takes the W1C in cycle ``v + 1`` as a control, and LINE_ERROR must then
 read 0. The run fails if the reads of the three lines disagree.
 
+For FRAME_DONE the testbench controls the acceptance itself. It sends zero
+frames of eight one-beat lines (128 pixels a line), holds the last output beat
+of each at the port and releases it so that it is accepted at a chosen edge
+``A``. In phase 0 ``A`` is a ``lite_clk`` edge, and in phase 1 it lies one
+``clk`` cycle before one, so that ``L`` is ``A`` or ``A + 1``. Each phase
+sends four frames:
+
+.. list-table::
+   :header-rows: 1
+
+   * - frame
+     - FRAME_DONE before
+     - accesses
+     - STATUS.FRAME_DONE
+   * - 1
+     - set
+     - W1C and read taken at ``L - 2``
+     - the read shows 0, a later read 1
+   * - 2
+     - clear
+     - read taken at ``L``
+     - gives the edge ``E`` that takes the event: ``L`` if the read shows 1,
+       else ``L + 2``
+   * - 3
+     - clear
+     - read taken at ``E``, W1C taken at ``E + 2``
+     - the read shows 1, a later read 0
+   * - 4
+     - clear
+     - W1C and read taken at ``E``
+     - the read shows 1 and a later read 1, because the event wins
+
+Frame 1 shows that a W1C taken before the event clears only the earlier
+frame's FRAME_DONE. Frame 3 reads STATUS in the ``lite_clk`` cycle that takes
+the event. An event outside ``L`` to ``L + 2`` fails frame 1 or frame 3.
+
 Mutants and coverage
 --------------------
 
diff --git a/tb/whitchurch_hdr_tb.sv b/tb/whitchurch_hdr_tb.sv
index 016bc12..82fd9b8 100644
--- a/tb/whitchurch_hdr_tb.sv
+++ b/tb/whitchurch_hdr_tb.sv
@@ -25,6 +25,9 @@ module whitchurch_hdr_tb;
   localparam logic [31:0] LINE_ERROR = 32'h04;
   localparam logic [31:0] FRAME_ERROR = 32'h08;
   localparam logic [31:0] OUTPUT_STALL = 32'h10;
+  localparam logic [31:0] FRAME_DONE = 32'h20;
+
+  localparam logic [7:0] VERSION = 8'h02;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -176,7 +179,7 @@ module whitchurch_hdr_tb;
     s_axis_tuser = drive_tuser;
     s_axis_tlast = drive_tlast;
     s_axis_tvalid = drive_tvalid;
-    m_axis_tready = drive_tready;
+    m_axis_tready = drive_tready && !output_hold();
     s_axil_awaddr = drive_awaddr;
     s_axil_awvalid = drive_awvalid;
     s_axil_wdata = drive_wdata;
@@ -232,8 +235,9 @@ module whitchurch_hdr_tb;
   bit           latency_flag = 1'b0;
   int           first_width = 0;
   int           first_height = 0;
-  int           part2_beat = 0;
-  int           part2_expected = 0;
+  int           reset_parts = 0;
+  int           reset_part_beat [2];
+  int           reset_part_expected [2];
   int           short_reset_beat = 0;
 
   // Per-beat records
@@ -241,6 +245,14 @@ module whitchurch_hdr_tb;
   longint accept_edge [MAX_BEATS];
   int     beat_period [MAX_BEATS];
 
+  // Frame-done events, W1C writes of FRAME_DONE and lite resets, by clk edge
+  int     done_total = 0;
+  longint done_edges [$];
+  longint done_clears [$];
+  longint lite_reset_from [$];
+  longint lite_reset_until [$];
+  int     lite_parity = 0;
+
   // Register model
   int          lanes = 1;
   logic [31:0] model_ctrl = 32'h0;
@@ -268,7 +280,7 @@ module whitchurch_hdr_tb;
       EPSILON: return model_epsilon;
       STRIPE_WIDTH: return model_width;
       FRAME_HEIGHT: return model_height;
-      CONFIG: return {16'h0, 8'h01, 4'h0, 4'(lanes)};
+      CONFIG: return {16'h0, VERSION, 4'h0, 4'(lanes)};
       default: return 32'h0;
     endcase
   endfunction
@@ -340,6 +352,7 @@ module whitchurch_hdr_tb;
     end
     taken_edge = cycle;
     if (mapped(address)) model_write(address, data, strobe);
+    if ({address[7:2], 2'b00} == STATUS && (data & FRAME_DONE) && strobe[0]) done_clears.push_back(taken_edge);
 
     // Response, due in the next cycle
     waited = 0;
@@ -711,6 +724,58 @@ module whitchurch_hdr_tb;
   int     zero_left = 0;
   int     zero_seen = 0;
   int     zero_width = 128;
+  longint last_beat_edge = NEVER;
+
+  // Output beats held at the port: the last beat of a padded frame, or one expected beat while it is next
+  bit hold_padded_last = 1'b0;
+  int hold_expected = -1;
+
+  function automatic bit output_hold();
+    if (hold_padded_last && zero_left == 1) return 1'b1;
+    return hold_expected >= 0 && zero_left == 0 && expected_index == hold_expected;
+  endfunction
+
+  initial begin
+    @(posedge lite_clk);
+    lite_parity = int'(cycle % 2);
+  end
+
+  function automatic longint lite_edge_from(input longint clock_edge);
+    return int'(clock_edge % 2) == lite_parity ? clock_edge : clock_edge + 1;
+  endfunction
+
+  function automatic void frame_done_event();
+    done_edges.push_back(cycle);
+    $display("[bench] cycle %0d: last beat of a whole frame accepted (frame done %0d)", cycle, done_edges.size());
+  endfunction
+
+  // STATUS.FRAME_DONE in the lite cycle that begins at edge read_edge: 0, 1, or 2 where the interface leaves
+  // it open. An event accepted at edge A is taken at lite edge L or L + 2, L the first lite edge at or after
+  // A. A W1C taken at the edge that takes the event loses to it. A lite reset clears the bit and loses every
+  // event taken before the edge at which it ends; one taken at that edge is open.
+  function automatic int frame_done_expect(input longint read_edge);
+    bit set_seen;
+    bit open_seen;
+    set_seen = 1'b0;
+    open_seen = 1'b0;
+    foreach (done_edges[k]) begin
+      int alive;
+      alive = 0;
+      for (longint take = lite_edge_from(done_edges[k]); take <= lite_edge_from(done_edges[k]) + 2; take += 2) begin
+        int state;
+        state = take <= read_edge ? 1 : 0;
+        foreach (lite_reset_from[j])
+          if (lite_reset_from[j] <= read_edge && take <= lite_reset_until[j] && state != 0)
+            state = take == lite_reset_until[j] ? 2 : 0;
+        foreach (done_clears[j])
+          if (done_clears[j] > take && done_clears[j] <= read_edge) state = 0;
+        alive += state == 1 ? 2 : state == 2 ? 1 : 0;
+      end
+      if (alive == 4) set_seen = 1'b1;
+      else if (alive != 0) open_seen = 1'b1;
+    end
+    return set_seen ? 1 : open_seen ? 2 : 0;
+  endfunction
 
   function automatic void check_output();
     logic [127:0] entry;
@@ -728,6 +793,7 @@ module whitchurch_hdr_tb;
                        zero_seen, m_axis_tdata, m_axis_tuser, m_axis_tlast, wanted_tuser, wanted_tlast));
       zero_seen++;
       zero_left--;
+      if (zero_left == 0) frame_done_event();
       return;
     end
 
@@ -763,8 +829,10 @@ module whitchurch_hdr_tb;
                          latency, wanted_latency));
       end
     end
+    if (entry[98]) frame_done_event();
     expected_index++;
     output_count++;
+    if (expected_index == expected_count) last_beat_edge = cycle;
   endfunction
 
   // Reset windows, set by the reset tests
@@ -888,15 +956,21 @@ module whitchurch_hdr_tb;
     latency_flag = params[3][0];
     first_width = int'(params[4]);
     first_height = int'(params[5]);
-    part2_beat = int'(params[6]);
-    part2_expected = int'(params[7]);
-    short_reset_beat = int'(params[8]);
+    reset_parts = 0;
+    for (int part = 0; part < 2; part++) begin
+      reset_part_beat[part] = int'(params[6 + 2 * part]);
+      reset_part_expected[part] = int'(params[7 + 2 * part]);
+      if (reset_part_beat[part] != 0) reset_parts = part + 1;
+    end
+    short_reset_beat = int'(params[10]);
     if (stimulus_count <= 0 || stimulus_count > MAX_BEATS || expected_count > MAX_BEATS || write_count > MAX_WRITES)
       fail_now($sformatf("case %s has sizes the bench does not hold: %0d, %0d, %0d", case_name, stimulus_count,
                          expected_count, write_count));
     $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
     if (expected_count > 0) $readmemh({folder, "expect.hex"}, expected, 0, expected_count - 1);
     if (write_count > 0) $readmemh({folder, "registers.hex"}, writes, 0, write_count - 1);
+    done_total = 0;
+    for (int k = 0; k < expected_count; k++) if (expected[k][98]) done_total++;
 
     gaps = 0;
     for (int k = 0; k < stimulus_count; k++) begin
@@ -906,8 +980,8 @@ module whitchurch_hdr_tb;
     end
     for (int k = 0; k < write_count; k++) write_issued[k] = 1'b0;
     cycle_limit = 100000 + gaps + 8 * longint'(stimulus_count) + 8 * longint'(expected_count);
-    $display("[bench] case %s: %0d input beats, %0d output beats, %0d register writes, latency check %0b",
-             case_name, stimulus_count, expected_count, write_count, latency_flag);
+    $display("[bench] case %s: %0d input beats, %0d output beats (%0d frames done), %0d register writes, latency check %0b",
+             case_name, stimulus_count, expected_count, done_total, write_count, latency_flag);
   endtask
 
   // Status polling
@@ -1221,12 +1295,116 @@ module whitchurch_hdr_tb;
     lite_end();
   endtask
 
+  // Sends a frame of eight one-beat lines and holds its last output beat until it can be accepted at lite edge L
+  // (phase 0) or one clk cycle before L (phase 1). The event is then taken at L + take_offset, which mode 1
+  // finds. Mode 0 meets it with a W1C and a read at L - 2, mode 2 with a read at the event's edge and a W1C one
+  // lite cycle later, mode 3 with a W1C and a read at the event's edge.
+  task automatic frame_done_probe(input int phase, input int mode, inout int take_offset);
+    longint taken_edge;
+    longint offered_edge;
+    longint first_lite;
+    longint accept;
+    longint read_at;
+    longint write_at;
+    longint read_edge;
+    longint write_edge;
+    logic [31:0] data;
+    logic [31:0] after;
+    logic [1:0] response;
+    logic [1:0] write_response;
+    int done_before;
+    bit wanted;
+    string what;
+
+    // Set FRAME_DONE as the mode needs
+    reg_read(STATUS, data);
+    if (mode == 0 && !(data & FRAME_DONE)) fail("FRAME_DONE clear before a probe that needs it set");
+    if (mode == 1 || mode == 2) begin
+      reg_write(STATUS, FRAME_DONE);
+      reg_read(STATUS, data);
+    end
+    if (mode != 0 && (data & FRAME_DONE)) fail($sformatf("FRAME_DONE set before probe %0d of phase %0d", mode, phase));
+
+    // Stream the frame, and wait for its last beat at the port
+    done_before = done_edges.size();
+    zero_width = 128;
+    zero_seen = 0;
+    zero_left = 64 * 8;
+    hold_padded_last = 1'b1;
+    for (int line = 0; line < 8; line++) send_short_line(line == 0 ? 2'b01 : 2'b00, taken_edge, offered_edge);
+    while (!(m_axis_tvalid && zero_left == 1)) @(posedge clk);
+
+    // Accept the beat and make the accesses at their edges
+    lite_begin();
+    first_lite = cycle + 8;
+    accept = first_lite - phase;
+    case (mode)
+      0: begin read_at = first_lite - 2; write_at = first_lite - 2; end
+      1: begin read_at = first_lite; write_at = -1; end
+      2: begin read_at = first_lite + take_offset; write_at = read_at + 2; end
+      default: begin read_at = first_lite + take_offset; write_at = read_at; end
+    endcase
+    read_edge = -1;
+    write_edge = -1;
+    fork
+      begin
+        while (cycle < accept - 1) @(posedge clk);
+        hold_padded_last = 1'b0;
+      end
+      begin
+        while (cycle < read_at - 2) @(posedge lite_clk);
+        lite_read_raw(STATUS, data, response, read_edge);
+      end
+      if (write_at >= 0) begin
+        while (cycle < write_at - 2) @(posedge lite_clk);
+        lite_write_raw(STATUS, FRAME_DONE, 4'hF, write_response, write_edge);
+      end
+    join
+    repeat (8) @(posedge lite_clk);
+    lite_end();
+    reg_read(STATUS, after);
+
+    // Judge the accesses
+    if (done_edges.size() != done_before + 1 || done_edges[$] != accept)
+      fail($sformatf("last beat of probe frame %0d of phase %0d not accepted at cycle %0d", mode, phase, accept));
+    if (read_edge != read_at || (write_at >= 0 && write_edge != write_at))
+      fail($sformatf("probe %0d of phase %0d: read taken at cycle %0d, write at %0d, planned %0d and %0d", mode, phase,
+                     read_edge, write_edge, read_at, write_at));
+    case (mode)
+      0: begin
+        wanted = 1'b0;
+        what = "read with a W1C in the lite cycle before the acceptance's lite edge";
+      end
+      1: begin
+        take_offset = (data & FRAME_DONE) ? 0 : 2;
+        wanted = data[5];
+        what = "";
+        $display("[bench] phase %0d: FRAME_DONE event taken at lite edge L + %0d, L the first lite edge from the acceptance",
+                 phase, take_offset);
+      end
+      2: begin
+        wanted = 1'b1;
+        what = "read taken in the lite cycle that takes the event";
+      end
+      default: begin
+        wanted = 1'b1;
+        what = "read with a W1C in the lite cycle that takes the event";
+      end
+    endcase
+    if (mode != 1 && data[5] !== wanted)
+      fail($sformatf("phase %0d: %s shows FRAME_DONE %0b, expected %0b", phase, what, data[5], wanted));
+    if (after[5] !== (mode != 2))
+      fail($sformatf("phase %0d, probe %0d: FRAME_DONE reads %0b after the frame, expected %0b", phase, mode, after[5],
+                     mode != 2));
+  endtask
+
   task automatic register_test();
     logic [31:0] data;
     longint taken_edge;
     longint offered_edge;
     longint previous_edge;
     int event_cycle;
+    int take_offset;
 
     $display("[bench] reset values");
     reg_expect(CTRL, 32'h0, "CTRL reset value");
@@ -1236,8 +1414,8 @@ module whitchurch_hdr_tb;
     reg_expect(STRIPE_WIDTH, 32'd1024, "STRIPE_WIDTH reset value");
     reg_expect(FRAME_HEIGHT, 32'd1080, "FRAME_HEIGHT reset value");
     reg_read(CONFIG, data);
-    if (data[31:16] != 0 || data[15:8] != 8'h01 || data[7:4] != 0 || (data[3:0] != 1 && data[3:0] != 2))
-      fail($sformatf("CONFIG reads 0x%08h", data));
+    if (data[31:16] != 0 || data[15:8] != VERSION || data[7:4] != 0 || (data[3:0] != 1 && data[3:0] != 2))
+      fail($sformatf("CONFIG reads 0x%08h, expected version %0d", data, VERSION));
 
     $display("[bench] read and write");
     rw_check(CTRL, 32'hFFFF_FFFF, 4'hF, 32'h1);
@@ -1381,7 +1559,18 @@ module whitchurch_hdr_tb;
     reg_write(STATUS, LINE_ERROR);
     while (zero_left > 0) @(posedge clk);
     repeat (16) @(posedge clk);
-    reg_expect(STATUS, 32'h0, "STATUS after the padded frame");
+    reg_expect(STATUS, FRAME_DONE, "STATUS after the padded frame");
+
+    // Frames of eight one-beat lines, whose last output beat is held and accepted at a chosen edge
+    $display("[bench] FRAME_DONE against reads and W1C writes");
+    reg_write(FRAME_HEIGHT, 32'd8);
+    for (int phase = 0; phase < 2; phase++) begin
+      take_offset = 0;
+      for (int mode = 0; mode < 4; mode++) frame_done_probe(phase, mode, take_offset);
+    end
+    reg_write(STATUS, LINE_ERROR | OUTPUT_STALL | FRAME_DONE);
+    stall_seen = 1'b0;
+    reg_expect(STATUS, 32'h0, "STATUS after the frame-done probes");
 
     // Back to reset values for the case
     reg_write(CTRL, 32'h0);
@@ -1394,20 +1583,32 @@ module whitchurch_hdr_tb;
   endtask
 
   // Compute reset test
-  task automatic compute_reset_test();
+  int     compute_resets = 0;
+  longint part_accept_edge [2];
+
+  // The first reset stalls the output halfway through frame 1. The second holds the last beat of frame 3 at the
+  // port and raises m_axis_tready in the first cycle of the reset, in which the beat would be accepted.
+  task automatic compute_reset_test(input int part);
     longint start;
     int trigger;
+    int next_beat;
+    int next_expected;
+    next_beat = reset_part_beat[part];
+    next_expected = reset_part_expected[part];
+
+    if (part == 0) begin
+      trigger = next_expected / 2 > 0 ? next_expected / 2 : 1;
+      while (output_count < trigger && !(source_done && source_index >= next_beat - 1)) @(posedge clk);
+      sink_low_from = cycle + 1;
+      sink_low_until = NEVER;
+      $display("[bench] cycle %0d: output stalled after %0d beats", cycle, output_count);
+    end else begin
+      while (!(m_axis_tvalid && expected_index == next_expected - 1)) @(posedge clk);
+      $display("[bench] cycle %0d: output beat %0d, the last of its frame, held at the port", cycle, expected_index);
+    end
 
-    trigger = part2_expected / 2 > 0 ? part2_expected / 2 : 1;
-    while (output_count < trigger && !(source_done && source_index >= part2_beat - 1)) @(posedge clk);
-
-    // Stop the output, then reset during the stall
-    sink_low_from = cycle + 1;
-    sink_low_until = NEVER;
-    $display("[bench] cycle %0d: output stalled after %0d beats", cycle, output_count);
-
-    // Write part 2's registers now, because its first beat is offered the moment the reset ends
-    issue_writes(part2_beat, 1'b1);
+    // Write the next part's registers now, because its first beat is offered the moment the reset ends
+    issue_writes(next_beat, 1'b1);
     repeat (24) @(posedge clk);
     lite_begin();
     start = cycle;
@@ -1417,12 +1618,21 @@ module whitchurch_hdr_tb;
     compute_reset_until = start + 10;
     compute_check_from = start + 3;
     compute_check_until = start + 7;
-    sink_low_until = start + 7;
-    if (output_count > part2_expected)
-      fail($sformatf("%0d beats output before the reset, part 1 has %0d", output_count, part2_expected));
-    expected_index = part2_expected;
-    $display("[bench] cycle %0d: rst_n low for 5 cycles after %0d output beats", cycle, output_count);
-    repeat (5) @(posedge clk);
+    part_accept_edge[part] = start + 8;
+    compute_resets++;
+    if (part == 0) begin
+      sink_low_until = start + 7;
+      if (output_count > next_expected)
+        fail($sformatf("%0d beats output before the reset, part 1 has %0d", output_count, next_expected));
+    end else if (expected_index != next_expected - 1) begin
+      fail($sformatf("output beat %0d is next at the reset, expected the held beat %0d", expected_index, next_expected - 1));
+    end
+    $display("[bench] cycle %0d: rst_n low for 5 cycles after %0d output beats (reset %0d)", cycle, output_count,
+             part + 1);
+    repeat (2) @(posedge clk);
+    if (part != 0) hold_expected = -1;
+    expected_index = next_expected;
+    repeat (3) @(posedge clk);
     drive_rst_n = 1'b1;
 
     // Return in the first cycle after the reset
@@ -1430,71 +1640,137 @@ module whitchurch_hdr_tb;
     track_reset();
   endtask
 
-  // Reads STATUS through the compute reset, then releases the lock that compute_reset_test took
-  task automatic compute_reset_status();
+  // Reads STATUS in each compute reset and, in the first cycle after it, reads STATUS and clears OUTPUT_STALL.
+  // Then releases the lock that compute_reset_test took. The stall before the reset ends when m_axis_tvalid
+  // falls, so its last event is taken before the W1C.
+  task automatic compute_reset_status(input int resets);
     logic [31:0] data;
+    logic [31:0] first_data;
     logic [1:0] response;
-    longint taken;
-    bit seen;
-    seen = 1'b0;
-    while (compute_reset_from == NEVER) @(posedge lite_clk);
-    while (cycle < compute_reset_from + 12) begin
-      lite_read_raw(STATUS, data, response, taken);
-      if (data & COMPUTE_RESET) seen = 1'b1;
+    logic [1:0] write_response;
+    longint start;
+    longint read_edge;
+    longint first_read_edge;
+    longint write_edge;
+    for (int part = 0; part < resets; part++) begin
+      wait (compute_resets > part);
+      start = compute_reset_from;
+      lite_read_raw(STATUS, data, response, read_edge);
+      while (cycle < start + 6) @(posedge lite_clk);
+      fork
+        lite_read_raw(STATUS, first_data, response, first_read_edge);
+        lite_write_raw(STATUS, OUTPUT_STALL, 4'hF, write_response, write_edge);
+      join
+      lite_end();
+      stall_seen = 1'b0;
+      if (read_edge != start + 2 || !(data & COMPUTE_RESET))
+        fail($sformatf("STATUS read taken at cycle %0d of a reset from cycle %0d shows 0x%08h, expected COMPUTE_RESET",
+                       read_edge, start, data));
+      if (first_read_edge != start + 8 || write_edge != start + 8)
+        fail($sformatf("read and write offered in the first cycle after the compute reset taken at cycles %0d and %0d, expected %0d",
+                       first_read_edge, write_edge, start + 8));
+      check_response(STATUS, write_response, "write");
+      if (first_data & OUTPUT_STALL) fail("STATUS read with a W1C of OUTPUT_STALL after the compute reset shows it set");
+      repeat (8) @(posedge lite_clk);
+      reg_read(STATUS, data);
+      if (data & (COMPUTE_RESET | OUTPUT_STALL)) fail($sformatf("STATUS reads 0x%08h after the compute reset", data));
+      check_register_values("registers after the compute reset");
     end
-    lite_end();
-    if (!seen) fail("STATUS.COMPUTE_RESET never read 1 during the reset");
-    repeat (8) @(posedge lite_clk);
-    reg_read(STATUS, data);
-    if (data & COMPUTE_RESET) fail("STATUS.COMPUTE_RESET still set after the reset");
-    check_register_values("registers after the compute reset");
   endtask
 
-  // Lite reset test
-  task automatic lite_reset_test();
-    int second;
-    int waited;
-    longint start;
-    longint taken;
-    logic [31:0] data;
-    logic [1:0] response;
-
-    second = stimulus_count;
-    for (int k = 1; k < stimulus_count; k++)
-      if (frame_start(k)) begin
-        second = k;
-        break;
-      end
-    while (source_index < second / 2) @(posedge clk);
-    lite_begin();
+  // Lite reset: lite_rst_n low for four lite_clk cycles from the lite edge at which the caller took the lock
+  task automatic lite_reset_pulse(output longint start);
     start = cycle;
     drive_lite_rst_n = 1'b0;
     lite_check_from = start + 6;
     lite_check_until = start + 12;
+    lite_reset_from.push_back(start + 4);
+    lite_reset_until.push_back(start + 12);
     $display("[bench] cycle %0d: lite_rst_n low for 4 lite_clk cycles at input beat %0d", cycle, source_index);
     repeat (4) @(posedge lite_clk);
     drive_lite_rst_n = 1'b1;
     model_reset();
     stall_seen = 1'b0;
     repeat (2) @(posedge lite_clk);
+  endtask
 
-    // Read RATIO in the first cycle after the reset
-    drive_araddr = RATIO;
-    drive_arvalid = 1'b1;
+  // A read of RATIO, a write of EPSILON and an input beat in the first lite_clk cycle after a lite reset
+  task automatic after_lite_reset(input longint start, input bit beat_wanted);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] write_response;
+    longint read_edge;
+    longint write_edge;
+    bit beat_seen;
+    beat_seen = 1'b0;
+    fork
+      lite_read_raw(RATIO, data, response, read_edge);
+      lite_write_raw(EPSILON, 32'h0000_0ABC, 4'hF, write_response, write_edge);
+      repeat (2) begin
+        @(posedge clk);
+        if (s_axis_tvalid && s_axis_tready) beat_seen = 1'b1;
+      end
+    join
+    if (read_edge != start + 14) fail("arready low in the first lite_clk cycle after the lite reset");
+    else if (data !== 32'h080 || response !== OKAY)
+      fail($sformatf("RATIO reads 0x%08h, response %02b after the lite reset", data, response));
+    if (write_edge != start + 14) fail("awready or wready low in the first lite_clk cycle after the lite reset");
+    check_response(EPSILON, write_response, "write");
+    if (beat_wanted && !beat_seen) fail("no input beat accepted in the first lite_clk cycle after the lite reset");
+  endtask
+
+  // Reset 1 falls in line 3 of frame 2, after frame 1 has set FRAME_DONE. Frame 2 sets it again, and
+  // the bench clears it. Reset 2 takes the event of frame 4's last beat, which must be lost.
+  task automatic lite_reset_test();
+    int frames [4];
+    int found;
+    longint start;
+    longint accept;
+    logic [31:0] data;
+    logic [1:0] response;
+    longint taken;
+
+    found = 0;
+    for (int k = 0; k < stimulus_count && found < 4; k++)
+      if (frame_start(k)) frames[found++] = k;
+    if (found < 4) fail_now("lite_reset case holds fewer than four frames");
+    while (source_index < frames[1] + 3 * first_width / 2 + 8) @(posedge clk);
+
+    // Reset 1
+    lite_begin();
+    lite_read_raw(STATUS, data, response, taken);
+    if (!(data & FRAME_DONE)) fail("FRAME_DONE clear before the lite reset, after frame 1");
     @(posedge lite_clk);
-    drive_arvalid = 1'b0;
-    if (!s_axil_arready) fail("arready low in the first lite_clk cycle after the lite reset");
-    else begin
-      waited = 0;
-      do begin
-        @(posedge lite_clk);
-        waited++;
-      end while (!s_axil_rvalid && waited < 64);
-      if (!s_axil_rvalid) fail("no data for the read of RATIO after the lite reset");
-      else if (s_axil_rdata !== 32'h080 || s_axil_rresp !== OKAY)
-        fail($sformatf("RATIO reads 0x%08h, response %02b after the lite reset", s_axil_rdata, s_axil_rresp));
-    end
+    lite_reset_pulse(start);
+    after_lite_reset(start, 1'b1);
+    lite_read_raw(STATUS, data, response, taken);
     lite_end();
+    if (data & FRAME_DONE) fail("FRAME_DONE set after the lite reset");
+
+    // Frame 2's FRAME_DONE, cleared
+    while (done_edges.size() < 2) @(posedge clk);
+    repeat (8) @(posedge lite_clk);
+    reg_read(STATUS, data);
+    if (!(data & FRAME_DONE)) fail("FRAME_DONE clear after frame 2");
+    clear_status(FRAME_DONE, 32'h0, "FRAME_DONE cleared after frame 2");
+
+    // Reset 2, with frame 4's last beat accepted in its third clk cycle of reset
+    while (!(m_axis_tvalid && expected_index == hold_expected)) @(posedge clk);
+    lite_begin();
+    accept = cycle + 6;
+    fork
+      lite_reset_pulse(start);
+      begin
+        while (cycle < accept - 1) @(posedge clk);
+        hold_expected = -1;
+      end
+    join
+    after_lite_reset(start, 1'b0);
+    lite_read_raw(STATUS, data, response, taken);
+    lite_end();
+    if (done_edges.size() != 3 || done_edges[$] != accept)
+      fail($sformatf("frame 4's last beat not accepted at cycle %0d, during the lite reset", accept));
+    if (data !== 32'h0) fail($sformatf("STATUS reads 0x%08h after a lite reset that took a frame-done event", data));
   endtask
 
   // Reads BUSY once the first output beat has left
@@ -1505,11 +1781,60 @@ module whitchurch_hdr_tb;
     if (!(data & BUSY)) fail("STATUS.BUSY low while a frame is output");
   endtask
 
+  // Reads STATUS back to back and compares FRAME_DONE with the frame-done events. A W1C follows each read
+  // that shows it set, until the last expected beat has been accepted. In two_frames BUSY must read 1
+  // from the first capture to the last beat.
+  bit poll_on = 1'b0;
+  bit poll_clears = 1'b0;
+  bit busy_between = 1'b0;
+  int poll_reads = 0;
+  int poll_set_reads = 0;
+  int poll_clears_made = 0;
+
+  task automatic frame_done_poller();
+    logic [31:0] data;
+    logic [1:0] response;
+    longint taken;
+    int wanted;
+    while (poll_on) begin
+      lite_begin();
+      lite_read_raw(STATUS, data, response, taken);
+      lite_end();
+      if (taken < 0) continue;
+      poll_reads++;
+      wanted = frame_done_expect(taken);
+      if (wanted != 2 && data[5] !== wanted[0])
+        fail($sformatf("STATUS read at cycle %0d shows FRAME_DONE %0b after %0d frame-done events, expected %0d", taken,
+                       data[5], done_edges.size(), wanted));
+      if (busy_between && beat_accepted[0] && taken >= accept_edge[0] + 16 && taken + 8 <= last_beat_edge &&
+          !(data & BUSY))
+        fail($sformatf("STATUS.BUSY reads 0 at cycle %0d, between the first capture and the last output beat", taken));
+      if (data & FRAME_DONE) begin
+        poll_set_reads++;
+        if (poll_clears && expected_index < expected_count) begin
+          reg_write(STATUS, FRAME_DONE);
+          poll_clears_made++;
+        end
+      end
+    end
+  endtask
+
   // Checks at the end of a run
   task automatic final_checks();
     logic [31:0] data;
     logic [31:0] sticky;
-    reg_read(STATUS, data);
+    logic [1:0] response;
+    longint taken;
+    int wanted_done;
+    lite_begin();
+    lite_read_raw(STATUS, data, response, taken);
+    lite_end();
+    check_response(STATUS, response, "read");
+    wanted_done = frame_done_expect(taken);
+    if (wanted_done == 2) fail("the final STATUS read falls where FRAME_DONE is open");
+    else if (data[5] !== wanted_done[0])
+      fail($sformatf("STATUS.FRAME_DONE is %0b at the end after %0d frame-done events, expected %0d", data[5],
+                     done_edges.size(), wanted_done));
     if (data & COMPUTE_RESET) fail("STATUS.COMPUTE_RESET set at the end");
     if (stimulus_clean && (data & BUSY)) fail("STATUS.BUSY set after the last frame");
     if (test_name == "errors") begin
@@ -1690,30 +2015,55 @@ module whitchurch_hdr_tb;
       register_test();
     end
 
+    // FRAME_DONE polling in every run but these two, whose lite_clk traffic is their own
+    if (test_name != "registers" && test_name != "workload") begin
+      poll_on = 1'b1;
+      poll_clears = test_name != "lite_reset";
+      busy_between = test_name == "two_frames";
+      fork
+        frame_done_poller();
+      join_none
+    end
+
     $display("[bench] cycle %0d: streaming", cycle);
     last_progress = cycle;
     case (test_name)
       "compute_reset": begin
-        if (short_reset_beat <= part2_beat) fail_now("compute_reset case gives no frames for the short resets");
+        if (reset_parts == 0) fail_now("compute_reset case names no frame after a reset");
+        if (short_reset_beat <= reset_part_beat[reset_parts - 1])
+          fail_now("compute_reset case gives no frames for the short resets");
+        if (reset_parts > 1) hold_expected = reset_part_expected[1] - 1;
         fork
           begin
             fork
-              stream(0, part2_beat, 1'b0);
-              compute_reset_test();
+              stream(0, reset_part_beat[0], 1'b0);
+              compute_reset_test(0);
             join
-            abort_edge = NEVER;
-            $display("[bench] cycle %0d: part 2 from beat %0d", cycle, part2_beat);
-            stream(part2_beat, short_reset_beat, 1'b1);
+            for (int part = 1; part <= reset_parts; part++) begin
+              abort_edge = NEVER;
+              $display("[bench] cycle %0d: streaming from beat %0d after reset %0d", cycle, reset_part_beat[part - 1],
+                       part);
+              if (part == reset_parts) begin
+                stream(reset_part_beat[part - 1], short_reset_beat, 1'b1);
+              end else begin
+                fork
+                  stream(reset_part_beat[part - 1], reset_part_beat[part], 1'b1);
+                  compute_reset_test(part);
+                join
+              end
+            end
           end
-          compute_reset_status();
+          compute_reset_status(reset_parts);
           busy_probe();
         join
-        if (accept_edge[part2_beat] != compute_check_until + 1)
-          fail($sformatf("start of frame offered in the first cycle after the reset accepted at cycle %0d, expected %0d",
-                         accept_edge[part2_beat], compute_check_until + 1));
+        for (int part = 0; part < reset_parts; part++)
+          if (accept_edge[reset_part_beat[part]] != part_accept_edge[part])
+            fail($sformatf("start of frame offered in the first cycle after reset %0d accepted at cycle %0d, expected %0d",
+                           part + 1, accept_edge[reset_part_beat[part]], part_accept_edge[part]));
         short_reset_test(short_reset_beat);
       end
       "lite_reset": begin
+        hold_expected = expected_count - 1;
         fork
           stream(0, stimulus_count, 1'b0);
           lite_reset_test();
@@ -1736,6 +2086,21 @@ module whitchurch_hdr_tb;
     drain = 4 * (max_period > 0 ? max_period : 1056) + 200;
     repeat (drain) @(posedge clk);
     watchdog = 1'b0;
+    if (poll_on) begin
+      poll_on = 1'b0;
+      $display("[bench] FRAME_DONE polled %0d times, read set %0d times, cleared %0d times, %0d frame-done events",
+               poll_reads, poll_set_reads, poll_clears_made, done_edges.size());
+    end
+
+    // Reset the compute side once more after the last frame
+    // The register file keeps its values through a compute reset, so FRAME_DONE must still read set.
+    if (test_name == "compute_reset") begin
+      $display("[bench] cycle %0d: rst_n low for 5 cycles after the last frame", cycle);
+      drive_rst_n = 1'b0;
+      repeat (5) @(posedge clk);
+      drive_rst_n = 1'b1;
+      repeat (16) @(posedge clk);
+    end
 
     final_checks();
 
