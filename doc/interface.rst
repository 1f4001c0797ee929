Whitchurch-HDR interface
========================

This is what you see at the ports and registers of ``whitchurch_hdr``. The
function that turns input pixels into output pixels is in the specification
(*Whitchurch-HDR specification*). Every port is synchronous to ``clk`` or to
``lite_clk``, and both resets are synchronous and active low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 GHz
   * - ``lite_clk``
     - in
     - 1
     -
     - register clock, 500 MHz, divided from ``clk``, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - compute reset
   * - ``lite_rst_n``
     - in
     - 1
     - ``lite_clk``
     - register reset
   * - ``s_axis_tdata``
     - in
     - 24
     - ``clk``
     - two 12-bit pixels, bits 11:0 the even column
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - bit 0 start of frame, bit 1 short exposure, both read on a line's
       first beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``clk``
     - input handshake
   * - ``m_axis_tdata``
     - out
     - 96
     - ``clk``
     - two RGB pixels, 16 bits a channel
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - start of frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a line
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``clk``
     - output handshake
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 8, 1, 1
     - ``lite_clk``
     - write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``lite_clk``
     - write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``lite_clk``
     - write response
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 8, 1, 1
     - ``lite_clk``
     - read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``lite_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``
     - scan chains (``scan_out`` is 0 until the chains are stitched)

The output pixels are packed as follows, with ``x`` the even column of the
beat:

.. list-table::
   :header-rows: 1

   * - ``m_axis_tdata`` bits
     - 15:0
     - 31:16
     - 47:32
     - 63:48
     - 79:64
     - 95:80
   * - content
     - ``R'(y, x)``
     - ``G'(y, x)``
     - ``B'(y, x)``
     - ``R'(y, x+1)``
     - ``G'(y, x+1)``
     - ``B'(y, x+1)``

Pin order
~~~~~~~~~

Both streams leave on the north edge, in the spine's bit order, from west to
east: ``s_axis_tdata[0]`` to ``s_axis_tdata[23]``, ``s_axis_tuser[0]``,
``s_axis_tuser[1]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``,
then ``m_axis_tdata[0]`` to ``m_axis_tdata[95]``, ``m_axis_tuser[0]``,
``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``. The input stream lies in
the west half and the output stream in the east half. The AXI4-Lite channels
(AW, W, B, AR, R), the clocks, the resets and the scan ports are on the west
edge, with the clocks near its middle. ``flow/pin_order.tcl`` places the pins
in this order.

Input stream
------------

A frame is ``FRAME_HEIGHT`` lines of ``STRIPE_WIDTH / 2`` beats. The first
beat of the first line carries ``s_axis_tuser[0] = 1``, and the last beat of
every line carries ``s_axis_tlast``. ``s_axis_tuser[1]`` on a line's first beat
tags the line as short exposure. Flags on other beats are ignored.

The engine sets ``s_axis_tready`` so that beats arrive at the rate it uses
them:

- at ``LANES = 1`` it is low for one cycle after each accepted beat;
- after the last beat of a line it stays low until the line slot's 32 tail
  cycles are over, so that the next line's first beat is accepted at the
  earliest ``P = STRIPE_WIDTH / LANES + 32`` cycles after the previous line's
  first beat (33 cycles after the last beat at ``LANES = 2``, 34 at
  ``LANES = 1``);
- after the last line of a frame it stays low for the four flush line slots,
  except that the surplus of a long last line is accepted, a beat a cycle, and
  dropped at once;
- it is low whenever the pipeline is stopped by the output, and while the
  compute side is in reset.

A source that offers each line's first beat 32 cycles after the previous
line's last beat was accepted therefore sees a line period of exactly ``P``.

Output stream
-------------

Output row ``y`` leaves while input row ``y + 4`` (or a flush line) passes, one
beat every ``2 / LANES`` cycles. ``m_axis_tuser[0]`` marks the first beat of
row 0 and ``m_axis_tlast`` the last beat of every row. Once ``m_axis_tvalid``
is high it stays high with stable data until the beat is accepted. The port
holds up to two beats, the one offered and one behind it. The pipeline stops in
each cycle in which that output buffer is full and ``m_axis_tready`` is low, and
the input follows within two beats. A stall of ``n`` cycles delays every later
beat by at most ``n`` cycles, and by at most ``n - 1`` at ``LANES = 1``, where a
one-cycle stall delays only the beat that waits.

Latency
~~~~~~~

When the source keeps up with the engine and ``m_axis_tready`` stays high, each
output beat is accepted exactly ``4 P + 70`` cycles after the input beat with
the same two pixels, for every pixel and every setting. A gap in the input
within a line delays every later beat by the same number of cycles. A stall at
the output delays later beats as given under Output stream.

Frame states and errors
-----------------------

After a compute reset the engine waits for a start of frame. While waiting it
accepts every beat, one a cycle, and drops it, until a beat with
``s_axis_tuser[0] = 1``, which it takes as the first beat of line 0. While
waiting, every beat counts as a line's first beat. At the start-of-frame beat
the configuration is captured for the frame. With ``CTRL.ENABLE = 0`` in that
capture, the frame's beats are dropped as while waiting, nothing is output, and
the next start-of-frame beat is examined again. While a disabled frame is
dropped, every beat up to the next start of frame is dropped without
FRAME_ERROR, whatever ``FRAME_HEIGHT`` is.

.. list-table:: Errors
   :header-rows: 1

   * - case
     - what the engine does
     - status bit
   * - a line ends early (``tlast`` before beat ``STRIPE_WIDTH/2 - 1``)
     - pads the rest of the line with zero pixels itself, with
       ``s_axis_tready`` low, and goes on with the next line
     - LINE_ERROR
   * - a line runs long (no ``tlast`` on beat ``STRIPE_WIDTH/2 - 1``)
     - ends the line there, and accepts and drops every later beat up to and
       including the next one with ``tlast``
     - LINE_ERROR
   * - start of frame before the frame's last line
     - ends the old frame at once and takes the beat as line 0 of a new frame.
       The old frame's last four rows, still in the pipeline, are not output,
       so its output frame is four rows short
     - FRAME_ERROR
   * - a beat without start of frame while waiting, other than while a
       disabled frame is dropped
     - drops the beat
     - FRAME_ERROR
   * - ``tuser[0]`` on a beat that is not a line's first beat
     - ignores the flag
     - FRAME_ERROR
   * - ``m_axis_tready`` low while ``m_axis_tvalid`` is high
     - sets OUTPUT_STALL
     - OUTPUT_STALL

A frame that runs long is ended after ``FRAME_HEIGHT`` lines and flushed as
usual. Its surplus lines then arrive while the engine waits and are dropped
with FRAME_ERROR.

Registers
---------

The register file is an AXI4-Lite slave on ``lite_clk`` with 8-bit addresses
and 32-bit data. Bits 1:0 of an address are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - content
   * - 0x00
     - CTRL
     - RW
     - 0
     - 0
     - ENABLE, captured at each start of frame
   * - 0x04
     - STATUS
     - RO, W1C
     - 4:0
     - 0
     - bit 0 BUSY (RO), bit 1 COMPUTE_RESET (RO), bit 2 LINE_ERROR, bit 3
       FRAME_ERROR, bit 4 OUTPUT_STALL (each sticky, write 1 to clear)
   * - 0x08
     - RATIO
     - RW
     - 11:0
     - 0x080
     - exposure ratio, U5.7
   * - 0x0C
     - EPSILON
     - RW
     - 15:0
     - 0x0010
     - guided-filter regularisation, in squared 12-bit steps
   * - 0x10
     - STRIPE_WIDTH
     - RW
     - 10:0
     - 1024
     - pixels a line; a write stores ``min(max(v, 128), 1024)`` with bits 1:0
       cleared
   * - 0x14
     - FRAME_HEIGHT
     - RW
     - 15:0
     - 1080
     - lines a frame; a write stores ``max(v, 8)`` with bit 0 cleared, where
       ``v`` is bits 15:0 of the written value
   * - 0x18
     - CONFIG
     - RO
     - 15:0
     - LANES, 0x01
     - bits 3:0 LANES, bits 15:8 version 1

Bits that the table does not name read 0 and ignore writes. ``v`` for
STRIPE_WIDTH is the whole written word, so 0x800 stores 1024. A write honours
the byte strobes: the strobed bytes replace those of the stored value before
the register's own rule applies. A write of 1 to clear acts only on strobed
bytes. Writes to RO bits are ignored. Every access to
a named offset returns OKAY. An access to any other offset returns SLVERR,
and a read there returns 0.

BUSY is 1 from the capture at a start of frame until the frame's last output
beat has been accepted. A frame captured with ``CTRL.ENABLE = 0`` does not set
BUSY. COMPUTE_RESET is 1 while the compute side is in reset. A sticky bit is set
at the first ``lite_clk`` edge after the ``clk`` edge that ends the event's
cycle.

Handshakes
~~~~~~~~~~

The readies are registered: they depend on the slave's own state, never on a
valid in the same cycle. ``awready`` and ``wready`` are high while no write
response is waiting and the channel holds nothing, and ``arready`` is high
while no read is in progress. The address and the data of a write can come in
either order or together. The register is written at the end of the cycle in
which the second of them is taken, and ``bvalid`` rises in the next cycle and
stays high until ``bready``. For a read, ``rvalid`` rises two cycles after the
cycle in which the address is taken, with the register's value in the cycle
after that one. One write and one read can be in progress at once.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write (address and data) and a read of the same register taken in
       the same cycle
     - the read returns the written value
   * - a status event and a W1C write of the same bit in one cycle
     - the event wins, and the bit stays set
   * - a read of STATUS taken in the cycle of a status event
     - the read returns the bit set, because the value is taken in the next
       cycle
   * - a register write within two ``clk`` cycles of the acceptance of a
       start-of-frame beat
     - the order is free: the frame uses either the old or the new value.
       Earlier writes are always used and later ones never
   * - a register write or a lite reset during a frame
     - the frame in flight keeps its captured configuration

Resets
------

Each reset is registered twice at entry. When ``rst_n`` is first sampled low at
a rising edge of ``clk``, the compute side is in reset from the next edge. From that cycle on ``s_axis_tready`` and ``m_axis_tvalid`` are low,
the data in flight is dropped and STATUS.COMPUTE_RESET reads 1. When ``rst_n``
is first sampled high, the reset ends at the next edge, and ``s_axis_tready``
is high in the cycle after that, so a start-of-frame beat offered in the first
cycle after the reset is accepted. The register file keeps its values and stays
readable throughout.

After power-up, ``rst_n`` must be held low for at least 32 ``clk`` cycles. The
output padding delay line has no reset, so ``m_axis_tuser`` and ``m_axis_tlast``
can be unknown, with ``m_axis_tvalid`` low, until it has been flushed. The
four-state run of ``scripts/four_state_sim.sh`` finds them known from a reset of
18 cycles on.

``lite_rst_n`` works the same way on ``lite_clk``. During a lite reset
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low, and
the registers return to their reset values, sticky status bits included. Status
events in that time are lost. The compute side carries on with the frame in
flight, and the next start of frame captures the reset values (``ENABLE = 0``,
so that frame is dropped).
