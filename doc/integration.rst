Integration notes
=================

``whitchurch_hdr`` is a hard macro for ASAP7 that sits beside the pixel-stream
spine, between the sensor front end and the tone mapper. The application
processor carries two copies, one per main-camera ISP pipe. Each copy is a
338.58 x 169.29 um block whose north edge abuts the spine. Layout figures in
this guide come from run 28 (*Run records*), the layout of release 1.2, where a
figure names run 28, and otherwise from run 27, the layout of release 1.1,
which has the same floorplan, pins and power grid. Run 28 was built at
commits 845c6c0 and 06c46e3 and signed off by ``make signoff`` at bee3e4e;
run 27 was built by one ``make signoff`` from an empty build folder at commit
fe9d677. Both are signed off.

Placement against the spine
---------------------------

Place each copy unmirrored (R0), with its north edge against the spine. The
stream pins stand on that edge in the spine's bit order from west to east
(*Whitchurch-HDR interface*, section Pin order). A mirror about the vertical
axis reverses that order, and any other orientation takes the streams off the
north edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - first pin, x (um)
     - last pin, x (um)
     - pitch (um)
   * - ``s_axis_tdata[0]`` to ``s_axis_tready``
     - 29
     - 71.196
     - 98.076
     - 0.96
   * - ``m_axis_tdata[0]`` to ``m_axis_tready``
     - 100
     - 169.548
     - 217.068
     - 0.48

Positions are pin centres measured from the block's west edge. Each pin is an
M5 shape 24 nm wide that reaches 84 nm into the block from the north edge, so
bring the spine's wires onto them on M5. The positions are read from the
pin-order file that ``make handoff`` wrote from run 27's final database, and
run 28's file gives the same positions for the first and last pin of each
stream group. The
pin-order file of the hand-off lists every pin with its edge, layer, position
and order (see Hand-off views).

Ports and budgets
-----------------

The pixel streams are on the north edge in the spine's bit order, input west of
output. The AXI4-Lite slave, the clocks, the resets and the scan ports are on
the west edge, on M4, with the clocks near its middle. The north edge has 129
signal pins and the west edge 135.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - 450
     -
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     -
     - 500
   * - ``s_axil_*`` inputs
     - ``lite_clk``
     - 900
     -
   * - ``s_axil_*`` outputs
     - ``lite_clk``
     -
     - 1,000
   * - ``rst_n``
     - ``clk``
     - 500
     -
   * - ``lite_rst_n``
     - ``lite_clk``
     - 1,000
     -
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 500
     -
   * - ``scan_out``
     - ``clk``
     -
     - 500

The delays in the table are maximum delays, and every minimum delay is 0 ps.
The budgets count from the mean clock arrival at the block's registers (see
Clocks). They assume that every input, the two clocks included, is driven by a
BUFx4_ASAP7_75t_L and that every output drives 10 fF. The stream and AXI4-Lite
budgets are fixed limits of the block. The reset and scan budgets are the
project's own, half the period of each port's clock, since each reset comes
from a register on its own clock and the scan ports from the tester. In scan
shift both clocks run at 100 MHz and every port has 5,000 ps.

Clocks
------

Drive ``clk`` at 1.0 GHz and ``lite_clk`` at 500 MHz from the same source, with
``lite_clk`` divided from ``clk`` so that every rising edge of ``lite_clk``
coincides with a rising edge of ``clk`` at the block's pins. The block times
the two clocks together and has no synchronizer between them, so they must not
be made asynchronous at the top.

Inside the block both trees are built of BUFx12, and BUFx4 delay buffers on
``lite_clk`` bring its mean arrival close to that of ``clk``. At the registers
that cross between the clocks, ``lite_clk`` arrives 20.1 ps after ``clk`` at SS
(own checks of run 28, limit 30 ps; 0.8 ps before it in run 27). The balance holds only if the two edges
reach the pins together, so balance your tree to both pins.

.. list-table:: Mean clock arrival at the port registers, run 28 (sign-off)
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, 217 registers
     - 392.5
     - 305.5
     - 257.9
   * - ``lite_clk``, 129 registers
     - 420.7
     - 311.6
     - 246.8

Over all 17,898 ``clk`` registers the arrival at SS is 393 ps on average and
362 to 414 ps in all (own checks of run 28), against the plan's aim of about
400 ps and at most 450 ps. A port budget counts from the mean arrival, so it
assumes that your register at the other end of the wire is clocked at the same
time as the block's registers on average. Your tree must therefore reach the block's clock
pins earlier than your own registers by about the block's insertion delay,
about 390 ps at SS.

The timing views carry the insertion delay. They are written from the routed,
extracted database with propagated clocks, and the clock ports' driving cell is
dropped first, so every arc from ``clk`` or ``lite_clk`` holds the block's own
tree and nothing of yours. Each view also gives ``min_clock_tree_path`` and
``max_clock_tree_path`` on both clock pins for your tree builder. Do not add the
block's insertion again as a clock latency. The views are written for the SS,
TT and FF corners, each in a session of its own with one corner loaded, because
otherwise the fast view gets the slow clock-to-output and hides hold misses at
the top. The views that ``make handoff`` wrote from run 28's final database
(run 27's in brackets):

.. list-table:: Timing views of run 28
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` clock tree path, rise, min to max (ps)
     - 266.5 to 418.3 (282.9 to 423.6)
     - 209.2 to 327.3 (222.5 to 338.8)
     - 178.0 to 282.6 (189.7 to 293.5)
   * - ``lite_clk`` clock tree path, rise, min to max (ps)
     - 413.1 to 429.1 (391.3 to 405.5)
     - 305.9 to 318.1 (289.9 to 300.3)
     - 242.2 to 252.2 (229.7 to 238.0)
   * - ``m_axis_tvalid`` clock to output, rise, at the smallest load of
       1.44 fF (ps)
     - 654.8 (801.4)
     - 485.3 (611.7)
     - 390.5 (504.0)
   * - ``clk`` pin capacitance (fF)
     - 12.4 (11.9)
     - 12.6 (12.1)
     - 12.9 (12.4)
   * - ``lite_clk`` pin capacitance (fF)
     - 0.96 (0.85)
     - 0.99 (0.88)
     - 1.04 (0.93)

Between the two releases the ``m_axis_tvalid`` arc fell by about 146 ps at SS
while the ``clk`` tree paths moved by less than 17 ps. Its path in the two
layouts has not been traced; read the figure from the views of the release
that you integrate.

Resets
------

``rst_n`` resets the compute side and ``lite_rst_n`` the register file. Both
are synchronous and active low, and the block registers each twice before use.
Each may be asserted alone. A compute reset keeps the register values, and a
register-file reset does not disturb the frame in flight (*Whitchurch-HDR
interface*, section Resets). The bench runs ``compute_reset`` and
``lite_reset`` assert each reset alone, and both passed in run 28 on the RTL and
on the final netlist; since release 1.2 ``compute_reset`` also makes resets of
exactly one and two ``clk`` cycles. Drive each reset from a register on its own clock, as the
budgets above assume.

After power-up, hold ``rst_n`` low for at least 32 ``clk`` cycles. The output
padding delay line has no reset, so ``m_axis_tuser`` and ``m_axis_tlast`` can
be unknown, with ``m_axis_tvalid`` low, until the line has been flushed. The
four-state run of ``scripts/four_state_sim.sh`` starts with every register
unknown. With a 16-cycle reset it found both outputs unknown for two cycles
after release, and from a reset of 18 cycles on they were known
(*Whitchurch-HDR verification*, section Four-state reset run). The 32 cycles
leave margin over those 18. In run 28's own checks, a 32-cycle reset gave no
unknown control output in the 407 cycles after release. The four-state run
holds both resets low together, so hold ``lite_rst_n`` low over the same 32
``clk`` cycles after power-up. No shorter register-file reset from an unknown
state has been run.

Power
-----

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``, 1.6 um wide at
a 10.8 um pitch, with M8 horizontal and M9 vertical (*Floorplan*, section Power
grid). The M9 straps run the height of the core, from y = 1.071 to 168.219 um,
and the M8 straps its width, from x = 2.16 to 336.42 um (abstracts of runs 27
and 28). Each net has 31 M9 straps (runs 27 and 28). The pin-order check reads every supply
shape as an area pin and fails unless both ``VDD`` and ``VSS`` have pins on M8
and on M9. Connect your grid to every M9 strap, because the drop below was
measured with each M9 strap held at the ideal supply.

.. list-table:: Power and static IR drop, whole sign-off run of run 28
   :header-rows: 1

   * - figure
     - value
     - limit
   * - power, workload run activity, ``func``, TT
     - 123.4 mW
     - reported
   * - static IR drop, ``VDD``
     - 1.36% (9.5 mV)
     - 2%
   * - static IR drop, ``VSS``
     - 1.45% (10.2 mV)
     - 2%

Each SRAM is counted at 3 mW, one access a cycle, so power and IR drop are
estimates. The activity comes from a run without cell delays, so glitch power
is left out. Two copies draw about 247 mW at this activity. The worst drop on
``VSS`` is at a leaf buffer of a gated ``clk`` subtree near (220.6, 103.1) um,
and the worst on ``VDD`` at a clock buffer of a gated subtree near (254.2,
87.8) um. The drop in your grid adds to the block's own, so budget it with the
block's 1.45% in mind.

Layers over the block
---------------------

Inside the block, signals are routed on M2 to M7 and the power grid uses M8 and
M9 over the whole area. The sign-off routing check finds no signal net above M7
and no supply above M9 (runs 27 and 28). The abstract obstructs every layer from M1 to
M9 over the block, apart from the pin shapes, so route no wire of your own
across the block on those layers. Your grid meets the block on M8 and M9 only
at its supply pins. The kit's only layer above M9 is Pad, and no run has placed
a wire of the top over the block on it.

Keep-outs
---------

No keep-out outside the outline has been derived or checked for the block. Its
own cells stay inside the core, which stands 1.08 um in from the north and south
edges and 2.16 um in from the west and east edges. The abstract's obstructions
stop 2.16 um short of the east edge and 0.091 um above the south edge (abstract
of run 28; 0.133 um in run 27's), so a router can put wires in those two strips. If your flow must
keep every shape of the top out of the outline, add routing blockages over
them.

Latency and throughput
----------------------

The ``workload`` bench run streams full-width frames of 1,024 pixels a line,
with each line's first beat offered 32 cycles after the previous line's last
beat. The whole sign-off run of run 28 measured the figures below on the RTL,
and its gate-level runs of ``workload`` on the final netlist (from three random
starts and from all ones, without cell delays) printed the same cycles a line
and latency.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - LANES, read from CONFIG
     - 1
     - 1 or 2
   * - cycles a line
     - 1,056
     - at most 1,056
   * - latency, cycles from an input beat to the output beat with its pixels
     - 4,294
     - at most 4,296

At 1 GHz a 1,024-pixel line takes 1,056 ns, and each output beat leaves 4,294
ns after the input beat with the same pixels. The latency stays fixed only
while your source keeps up and ``m_axis_tready`` stays high. How a gap in the
input or a stall at the output delays later beats is given in the
*Whitchurch-HDR interface*, sections Latency and Output stream.

Registers
---------

The register file is an AXI4-Lite slave on ``lite_clk`` with 8-bit addresses
and 32-bit data. The register map, the reset values and the access rules are
given in *Whitchurch-HDR interface*, section Registers, and the handshake
timing in its sections Handshakes and Where requests meet. A frame keeps the
settings captured at its start, so you can write the registers while a frame
runs.

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
by placement. ``scan_en`` selects shift and also enables every clock gate. In
shift, drive both clocks at 100 MHz with their rising edges together. One
chain passes from ``clk`` flops to ``lite_clk`` flops through a lockup latch.
The scan flops have only an inverted output, so a chain inverts its data
exactly when its length is odd.

.. list-table:: Scan chains of the final netlist, run 28
   :header-rows: 1

   * - chains
     - flops a chain
     - inverts
   * - 11
     - 1,127
     - yes
   * - 5
     - 1,126
     - no

The scan shift simulation passed all 16 chains on run 28's final netlist. It
covers shift only, and capture is not simulated (*Whitchurch-HDR
verification*, section Scan shift simulation).

Hand-off views
--------------

``make handoff`` runs ``make finish`` and then writes the views below into
``build/flow/handoff/`` from the final database. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``whitchurch_hdr.gds``
   * - abstract, written in the TT session
     - ``whitchurch_hdr.lef``
   * - timing, one file a corner (SS, TT, FF)
     - ``whitchurch_hdr_<corner>.lib``
   * - netlist
     - ``whitchurch_hdr.v``
   * - parasitics (the kit has one extraction rule set)
     - ``whitchurch_hdr.spef``
   * - constraints, one file a mode
     - ``whitchurch_hdr_func.sdc``, ``whitchurch_hdr_shift.sdc``
   * - pin order
     - ``whitchurch_hdr_pin_order.csv``

The timing views are the ``func`` mode. The constraints are the block's own
SDC with the mode and propagated clocks set at its top, so that read on the
netlist and parasitics in a timing session of their own they give the
constraints that sign-off timed, with every port budget counted from the mean
clock arrival. They source the sign-off tool's SDC helper for that reference,
so they read only where that tool is installed. ``make handoff`` reads each
file so on the final netlist at SS and fails when a clock is not propagated.

The pin-order file lists every pin shape with its edge, layer, position and
order along the edge. ``scripts/check_pin_order.py`` then checks it against the
interface. Every port bit must appear exactly once with its direction, each
group must be on its edge, the stream bits must run in the spine's order with
the input in the west half and the output in the east half, the clocks must lie
near the middle of the west edge, and the supply pins must be M8 and M9 straps
of ``VDD`` and ``VSS``. The target fails when the check fails.

In run 28 ``make handoff`` wrote every view from the final database in 11 min
4 s at ``NUM_CORES=4``, with every stage of ``make finish`` kept because its
inputs were unchanged; both constraints files read on the final netlist and
SPEF with propagated clocks (``clk`` mean arrival 392.5 ps in ``func``,
``lite_clk`` 420.7 ps), ``make handoff-sdc-selftest`` saw the check fail on a
file without ``clock_tree_built``, and the pin-order check passed its 14
rules. Because ``make handoff`` runs ``make finish`` first, at a later commit
it builds the layout of that commit's RTL and flow. The signed-off views are
those of release 1.2, which ``make handoff`` writes from run 28's final
database at commit bee3e4e. The views of release 1.1 (run 27, fe9d677) set
only ``SIGNOFF_MODE`` in their constraints files, so if you still use them,
set ``::clock_tree_built`` to 1 before you read one, or the clocks stay ideal
and every port budget counts from the ideal edge. Run 18's layout (release
1.0) has not passed a whole sign-off run.

Open items
----------

Nothing stands open in sign-off for release 1.2. Run 28 passed the whole
sign-off run with every own check and the scan shift simulation.

Release 1.2 mends a functional defect of release 1.1: there, a compute reset
of exactly one ``clk`` cycle leaves the engine half reset, so that in the
first cycle after it a beat of the killed frame can leave the port and
``s_axis_tready`` rises a cycle late. With release 1.1, hold ``rst_n`` low for
at least two ``clk`` cycles. Release 1.2 keeps +8.6 ps of hold at FF in both
modes (sign-off, run 28; release 1.1 +6.1 ps). That is more than the 5 ps that
the block keeps for timing flat at the top, where hold inside a block reads 4
to 6 ps worse than in the block alone.

An ECO that changes the block needs about one route stage, about 46 to 56
minutes at 12 threads, and the incremental route is no cheaper (run 26). This
cost is a property of the flow and is described in the *Physical flow*
document.
