diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -267,10 +267,11 @@
    * - 0x04
      - STATUS
      - RO, W1C
-     - 4:0
+     - 5:0
      - 0
      - bit 0 BUSY (RO), bit 1 COMPUTE_RESET (RO), bit 2 LINE_ERROR, bit 3
-       FRAME_ERROR, bit 4 OUTPUT_STALL (each sticky, write 1 to clear)
+       FRAME_ERROR, bit 4 OUTPUT_STALL, bit 5 FRAME_DONE (each sticky, write 1
+       to clear)
    * - 0x08
      - RATIO
      - RW
@@ -301,8 +302,8 @@
      - CONFIG
      - RO
      - 15:0
-     - LANES, 0x01
-     - bits 3:0 LANES, bits 15:8 version 1
+     - LANES, 0x02
+     - bits 3:0 LANES, bits 15:8 version 2
 
 Bits that the table does not name read 0 and ignore writes. ``v`` for
 STRIPE_WIDTH is the whole written word, so 0x800 stores 1024. A write honours
@@ -313,11 +314,28 @@
 and a read there returns 0.
 
 BUSY is 1 from the capture at a start of frame until the frame's last output
-beat has been accepted. A frame captured with ``CTRL.ENABLE = 0`` does not set
+beat has been accepted. Because the next frame is captured about 36 cycles
+before the last output beat of the frame before it, BUSY stays 1 across
+back-to-back frames. A frame captured with ``CTRL.ENABLE = 0`` does not set
 BUSY. COMPUTE_RESET is 1 while the compute side is in reset. A sticky bit is set
 at the first ``lite_clk`` edge after the ``clk`` edge that ends the event's
 cycle.
 
+FRAME_DONE is set when the last output beat of a frame is accepted, that is the
+beat with ``m_axis_tlast`` on output row ``FRAME_HEIGHT - 1``, so it is set once
+for every frame that leaves the engine whole, also between back-to-back frames.
+A frame that is not output whole never sets it:
+
+- a frame captured with ``CTRL.ENABLE = 0``, whose beats are dropped,
+- a frame that a start of frame ends early, which FRAME_ERROR reports (its last
+  four rows are never output),
+- a frame whose last beat has not been accepted when a compute reset begins.
+
+Like the other sticky bits, FRAME_DONE is set at the first ``lite_clk`` edge
+after the ``clk`` edge at which the beat is accepted. BUSY can fall before
+FRAME_DONE is set, so a read can show both at 0 for a frame that has already
+left. Wait for FRAME_DONE, not for BUSY to fall.
+
 Handshakes
 ~~~~~~~~~~
 
@@ -347,6 +365,18 @@
    * - a read of STATUS taken in the cycle of a status event
      - the read returns the bit set, because the value is taken in the next
        cycle
+   * - the frame-done event and a W1C write of FRAME_DONE in one ``lite_clk``
+       cycle
+     - the event wins, and FRAME_DONE stays set. A W1C write taken before the
+       event clears only the earlier frame's FRAME_DONE
+   * - a read of STATUS taken in the ``lite_clk`` cycle that takes the
+       frame-done event
+     - the read returns FRAME_DONE set
+   * - the frame-done event during a lite reset
+     - the event is lost, and FRAME_DONE reads 0 after the reset
+   * - a compute reset that begins while the last beat of a frame waits at the
+       port, or in the cycle in which it would be accepted
+     - the beat is not accepted and FRAME_DONE is not set
    * - a register write within two ``clk`` cycles of the acceptance of a
        start-of-frame beat
      - the order is free: the frame uses either the old or the new value.
@@ -373,7 +403,7 @@
 
 ``lite_rst_n`` works the same way on ``lite_clk``. During a lite reset
 ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low, and
-the registers return to their reset values, sticky status bits included. Status
-events in that time are lost. The compute side carries on with the frame in
+the registers return to their reset values, sticky status bits included
+(FRAME_DONE too). Status events in that time are lost. The compute side carries on with the frame in
 flight, and the next start of frame captures the reset values (``ENABLE = 0``,
 so that frame is dropped).
