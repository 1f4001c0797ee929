Floorplan
=========

Whitchurch-HDR is a flat ASAP7 block with nine ``fakeram_256x128`` SRAMs in one row along its
south edge. The pixel streams enter and leave on the north edge, and the register slave, clocks,
resets and scan ports are on the west edge. This guide derives the outline, the SRAM row, the pin
spacing and the power grid. ``flow/floorplan.tcl``, ``flow/macro_place.tcl``,
``flow/pin_order.tcl`` and ``flow/pdn.tcl`` compute the same numbers from the core box, so the
figures below follow from the area and are not typed into the scripts.

Outline
-------

The core is a 2:1 rectangle with its long edge north, sized so that the standard cells of the
first synthesis and the SRAMs fill 54% of it:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{SRAM}}{0.54}, \qquad
   h = \left\lceil \frac{\sqrt{A_\mathrm{core}/2}}{0.27\ \mu\mathrm{m}} \right\rceil \cdot 0.27\ \mu\mathrm{m},
   \qquad w = 2h

The height is rounded up to whole rows of 0.27 um, and the width, twice a whole number of rows, is
then a whole number of 0.054 um sites. The margin between core and die is 1.08 um (four rows) on
the north and south edges and 2.16 um on the west and east edges, so the die is 2:1 as well.

Each SRAM is 16.72 x 84.0 um, so the nine take 12,640.3 um2. The standard-cell area is the
synthesis area of the flat netlist (``synth_stat.txt``) plus the extra area of the scan flops that
replace the plain ones right after the floorplan (``SDFH`` against ``DFFHQN`` of the same drive).
The flow computes the outline at every floorplan and writes it to ``floorplan_outline.txt`` in the
reports folder. On commit d804415 with the settings of ``flow/config.mk`` (run 07 in ``runs/``):

=================================== ===================
Quantity                            Value
=================================== ===================
Standard cells (synthesis)          16,123.6 um2
Scan flops' extra area              1,314.2 um2
SRAMs                               12,640.3 um2
Core area at 54%                    55,700.2 um2
Core (619 rows)                     334.26 x 167.13 um
Die                                 338.58 x 169.29 um
Utilisation after rounding          53.8%
=================================== ===================

The plan's estimate of 8,000 um2 of standard cells, which gave a core of about 277 x 139 um, is
replaced by this figure.

No outline is committed: the flow sizes the die from the synthesis of the RTL it builds, so that
utilisation stays at 54% as the RTL changes. Setting ``DIE_AREA`` and ``CORE_AREA`` (for example on
the command line) overrides the computed outline; the floorplan check then flags an outline that the
RTL has outgrown (utilisation outside 54% +- 1 point, taps and end caps aside). The outline will be
fixed in ``flow/config.mk`` at RTL freeze.

SRAM row
--------

The SRAMs stand upright along the core's south edge, in data-flow order from
west to east: RB0, RB1, G0, G1, G2, C0, C1, C2, C3. All their pins are on the west edge (M4) in R0.
The pins are 24 nm squares at a 48 nm pitch, and the detailed router reaches them only when their
centres lie on M4 tracks. Each SRAM therefore stands 24 nm above the core's edge (at y = 1.104 um)
and is moved east by less than one M5 pitch, so that every pin centre lies on an M4 track and under
an M5 track. Back-to-back pairs stand 40 nm apart.
The orientation alternates between R0 and MY, so that RB0 faces west into its own channel and the
others stand back to back in pairs, with pins facing each other across a shared channel:

.. code-block:: text

   | logic | ch | RB0 RB1 | ch | G0 G1 | ch | G2 C0 | ch | C1 C2 | ch | C3 | keep-out | logic |
              R0  MY         R0 MY        R0 MY        R0 MY        R0

Each channel is 12 um wide. A row narrower than 14 um beside an SRAM would get no tap, so no
shared channel keeps a row. The rows are cut 6 um from either side of each SRAM (``MACRO_ROWS_HALO_X``),
which clears the shared channels, and 2.16 um above it (``MACRO_ROWS_HALO_Y``). Each cut end is then
moved to the nearest M5 strap pair, so that the row covers the pair with one site to spare
(``flow/tapcell.tcl``, never closer than 4 um to the SRAM, ``MACRO_ROWS_MIN_HALO_X``; see Power grid).
The west half of RB0's channel keeps its rows, which continue the rows of the west logic area and end
5.45 um short of RB0 (x = 67.608 um). A
placement blockage over that half was tried and dropped: the end caps of those rows sat inside it and
detailed placement rejected them (the failed run in ``runs/``). The shared channels are for routing only,
so the hold buffers on the SRAM inputs sit in the rows above the row of SRAMs or beside it.

============================ ======================================
Quantity                     Value
============================ ======================================
SRAMs                        9 x 16.72 um = 150.48 um
Channels                     5 x 12 um = 60 um
Keep-out east of C3          6 um
Row width                    216.48 um
Logic beside the row         (320.76 - 216.48) / 2 = 52.14 um a side
Rows above the row           160.38 - 84.0 - 2.16 = 74.22 um
============================ ======================================

The script centres the row and stops if less than 14 um of rows would be left on either side,
which happens below a core width of 244.5 um.

Pins
----

============ ========================================================= ======= =====================
Edge         Ports                                                     Pins    Stretch
============ ========================================================= ======= =====================
North        ``s_axis_*`` (``tdata[0]`` first), ``s_axis_tready``        29      27.8 um centred on the
                                                                               west quarter, 0.96 um
                                                                               apart
North        ``m_axis_*`` (``tdata[0]`` first), ``m_axis_tready``        100     48 um east of the
                                                                               middle, 0.48 um apart
West, south  ``s_axil_*``, by channel AW, W, B, AR, R                   98      below the middle
West, middle ``clk``, ``lite_clk``                                      2       4 um
West, north  ``rst_n``, ``lite_rst_n``, ``scan_en``, ``scan_in``,        35      above the middle
             ``scan_out``
============ ========================================================= ======= =====================

The north edge has 129 pins and the west edge 135. Each pin is snapped to a track (M5 on the north
edge, M4 on the west edge, 0.048 um pitch). The west groups are spread evenly over their stretches,
5 um from the die corners.

The input group stands over the west quarter of the north edge, above the row buffer, and the output
group starts at the middle of the edge: the input in the west half and the output in the east half,
as the interface specification requires. Both are packed rather than spread over their halves, and
were placed this way after two runs (``runs/``):

- Spread over the halves (run 04), ``m_axis_tready`` sat in the far north-east corner and its path
  to the advance registers missed 1 ns by 360 ps after placement, behind its 450 ps input budget.
- Both packed at the middle (run 05), the stream input's logic still settled over the row buffer,
  100 um west of its pins, and ``s_axis_tuser`` missed by 170 ps before timing repair.

``m_axis_tready`` is the last of the 100 output pins, so those are packed closer. The plan's
placement of the sequencer in the west third is not imposed: the placer puts the control logic where
its connections pull it.

Each port's buffer is moved onto its pin after global placement (``flow/port_buffers.tcl``), so
that the long wire between pin and logic is an inner net that repair_design buffers.

Power grid
----------

============ ===================== =========== ========== ============================
Layer        Use                   Width (um)  Pitch (um) Connects to
============ ===================== =========== ========== ============================
M1, M2       rails on the rows     0.018       0.54       each other, M5 (M2)
M4           SRAM supply pins      (SRAM)                 M5
M5           straps, vertical      0.12        5.4        M4, M6
M6           straps, horizontal    0.288       5.4        M7
M7           straps, vertical      0.16        10.8       M8
M8           block pins, horiz.    1.6         10.8       M9
M9           block pins, vertical  1.6         10.8       M8
============ ===================== =========== ========== ============================

The M5 and M6 straps run over the logic and over the SRAMs, whose M4 rails they tap through the
SRAM grid. M6 and M8 are both horizontal, so the supply reaches M8 through narrow M7 straps at the
M8 pitch. They take about 4% of the M7 tracks, and signals keep M2 to M7. The cuts between M6 and
M7 are 78 nm apart and those between M8 and M9 114 nm, because pdngen's default arrays break the
via spacing rules.

The M1 and M2 rails of a row lie on top of each other and are joined by one V1 cut every 0.54 um.
pdngen's default fills the whole overlap with cuts, 3.9 million of them, which were 94% of the fixed
V1 shapes that the detailed router loads into each worker's checker; the sparser connection leaves
about 260,000. Each cut then carries the current of about 0.54 um of a row, on the order of a
microampere at the block's power, so the rails' drop changes little; sign-off's drop analysis is the
check.

A row end that stops short of a strap pair leaves the rails past the last pair fed from one side. The
rows cut 6 um from RB0 ended at x = 67.014 um, 0.19 um short of the pair at 67.20 / 67.39 um, so the
last 5.2 um of their rails hung from the pair at 61.80 / 61.99 um. Run 24 read its worst drop there
(VSS 14.5 mV, 2.07% against 2%, by two clock buffers of a gated subtree); every other point read at
most 11.3 mV. ``flow/tapcell.tcl`` therefore cuts the rows as the platform's tap step does, moves each
end beside an SRAM to the nearest position at which the row covers a whole pair and one more site
(west of RB0: 67.014 to 67.608 um; east of C3: 277.830 to 277.722 um, 640 row ends), and then places
the end caps and taps. The floorplan check (``scripts/check_floorplan.py``, ``row_ends``) fails when a
rail end beside an SRAM lies more than 2.7 um (half the strap pitch) from its nearest M2-M3 cut. On the floorplan that the flow built before this change (rebuilt at
d55b9d2) it found 640 such rail ends, the first 4.96 um from its cut; on the floorplan with the moved
ends the farthest is 0.35 um. Its self-test cuts the rows west of RB0 back to 6 um and sees it fail.

The platform gives M8 and M9 no resistance. Before any drop analysis in the flow, give them
``set_layer_rc`` values (8.4e-3 and 8.9e-3), or the analysis stops with PSM-0021.

Clock tree
----------

``clk`` reaches 17,908 registers, 17,749 of them behind the 68 clock gates, and the nine SRAM clock
pins. ``lite_clk`` reaches 129 registers. Both trees are built from ``BUFx12`` (the LVT flavour,
which the flops also use) on clock wires estimated at M5's resistance, and they are judged at the
slow corner on placement estimates right after the tree, then again after global routing. The
figures below come from ``flow/tree_report.tcl`` in the tree stage's log.

The builder makes one tree for the clock gates (its macro tree) and one for each gated net, and it
balances the gated subtrees against the ungated registers by delay buffers at the root. Left to
itself it clusters registers by the buffer's load limit and clock gates in fours over up to 168 um.
That gave leaf nets whose sinks lie 180 um apart, with clock-pin slew up to 251 ps. Clusters of at
most 12 registers within 20 um, and gates in fours within 40 um, keep a leaf's wire short enough
for a ``BUFx12`` to hold 50 ps at TT where the sinks are dense. They also brought the global skew
from 244 ps to 197 ps.

The builder does not cluster a net with few sinks, and the SRAM capture registers (about 128 on each
capture clock) are spread over up to 92 x 120 um. After the tree, ``flow/post_cts.tcl`` first moves
the driver of each net that clocks a port register and reads over 45 ps at SS to the centre of the
net's sinks, and keeps the move only where the net's worst clock pin gets faster. A port register's
net is often long because port registers sit near their pins, away from the leaf buffer: in run 18's
tree ``clknet_4_13_0_clk_regs`` drove four registers and a dummy load from its south-east corner, with
``u_stream_out.port_valid`` about 75 um away, and read 56.3 ps; at the centre of its sinks it read
40.4 ps, and its sinks' arrival rose by about 10 ps through the longer input wire. It then splits
every leaf net whose clock pins read over 45 ps at SS (about 43 ps at TT, where these
wire-bound nets read 3% lower) into clusters of at most 12 pins within 20 um, each with a ``BUFx12``
of its own. Two kinds of net are left alone, because a buffer there adds about 40 ps:

- a net that drives a clock gate, since the whole gated subtree would move,
- a net that clocks a port register, up to 58 ps, since sign-off holds the port registers within
  50 ps of their mean at every corner.

Port registers further than 35 ps from their mean are then moved to a leaf net within 30 um whose
arrival is nearer the mean. The balance reads arrivals as sign-off does, midway between early and
late arrival at SS, and it runs again at the start of global routing under the SDC for the built
tree, because the arrivals differ under the two SDCs. It counts from the port registers' own mean,
however, where sign-off counts from the mean of all the clock's registers: in run 20 the port
registers' own mean lay 22.5 ps after that, so the farthest read 49.2 ps here and 61.6 ps at
sign-off. The 25 registers over 50 ps were all on the builder's ungated subtree (``clk_regs``,
159 registers at 422.1 ps mean against 380.6 ps for the 17,749 gated ones), which no move between
leaf nets can reach. The routed database's ``clock-vt`` stage (*Physical flow*) moves that whole
subtree earlier by giving its 24 buffers their SLVT twins. Since commit 889e614 the tree stage
balances the whole tree itself (below), which takes the ungated subtree to the gated ones' mean
before routing; that flow is judged at the tree stage and global route only (run 23).

.. list-table:: Tree at SS on placement estimates, after the SRAM taps
   :header-rows: 1

   * - figure
     - builder's clusters
     - 12 within 20 um
     - with the split and the port balance (run 18)
     - aim
   * - ``clk`` insertion, mean
     - 491 ps
     - 410 ps
     - 411 ps
     - about 400 ps, at most 450 ps
   * - ``clk`` global skew
     - 244 ps
     - 197 ps
     - 231 ps
     - about 80 ps
   * - port registers from their mean
     - 49.2 ps
     - 51.6 ps
     - 45.3 ps
     - 40 ps
   * - clock pins over 50 ps
     - 207, worst 251 ps
     - 207, worst 251 ps
     - 3, worst 58.1 ps
     - none over 50 ps at TT

The global skew stayed above its aim until the tree-stage balance below. The insertion aim was about
300 ps at first, taken from smaller blocks. On this 338 um outline the balance that holds the global
skew delays every branch to the latest one, and runs 22, 24 and 25 built 381 to 395 ps, so the aim is
now about 400 ps and at most 450 ps, the bar of the own check. Most of the insertion lies above the clock
gates: the macro tree and the builder's delay buffers take about 250 ps before a gate, and each
gated subtree adds two to four levels. The skew comes from gated subtrees of very different sizes
(8 to 2,176 registers) that the builder balances only at the root. A trunk of its own with taps in
the SRAM channels, as the architecture planned, is not built.

On the routed and extracted database of run 18 the own checks read a ``clk`` insertion of 382 ps
(337 to 469 ps) and a global skew of 131.9 ps at SS, and sign-off read 46.9 ps of clock-pin slew at
most at TT. The port registers were 84.9 ps from their mean at SS, against 50 ps, because the
post-route ECO split the leaf net of one of them (``u_stream_out.port_valid``), which read 70 ps at
its pins, and the register then sat behind a buffer of its own. Since run 19 that net's driver sits
at the centre of its sinks (see above); on run 19's extracted route the nets that clock port
registers read 43.5 ps at most, so the ECO leaves them alone. Run 19 did not reach sign-off, so its
port-register spread on the routed block is not measured.

Balance by static timing
~~~~~~~~~~~~~~~~~~~~~~~~

Run 21's routed database, read at SS with sign-off's parasitics, shows where the global skew of
132.3 ps comes from. The 68 gated subtrees and the ungated registers reach their registers at means
from 347 to 436 ps, and within a subtree the registers lie mostly within 10 to 20 ps of each other.
The latest subtrees (``u_green_refine.u_g0_gather`` and ``u_g1_gather``, 434 to 436 ps) stand
behind seven of the builder's delay buffers in a row, which its own delay model had judged
necessary; the latest registers of all (up to 470 ps) hang on the buffers that the split of slow
leaf nets put below a leaf (``eco_clock_split*``, one tree level, about 40 ps); and the clock gate
of ``u_color_refine.u_sram_c2``'s write registers, an ``ICGx1`` driving 9 fF, took 70 ps at 114 ps
of output slew. The placement estimate after the tree follows the extracted route closely: over
the 69 units (68 gates and the ungated registers) the correlation of their mean arrivals is 0.97,
and per register 0.98, with the estimate about 30 ps later throughout (21 to 39 ps by gate, 52 ps
for the ungated registers).

So the tree stage now balances on that estimate (``flow/clock_balance.tcl``, from
``flow/post_cts.tcl``), after the split and before the SRAM taps, the ``lite_clk`` delay and the
port balance:

1. A slow leaf net driven by a buffer is split by copies of its driver, each at the centre of its
   cluster and fed from the driver's own input net, and the driver moves to the centre of the
   cluster that it keeps; the registers keep their tree depth. (A net driven by a clock gate is
   still split by a buffer below it.)
2. A clock gate whose output reads over 35 ps of slew at SS takes the next larger size, up to
   ``ICGx5`` (three gates in runs 20 and 23).
3. The tree's buffers take their SLVT twins (same outline and pins). On run 20's tree this took the
   mean arrival from 409 to 365 ps on placement estimates.
4. From the ``clk`` port down, every child of a tree net (buffer, clock gate or register) is
   delayed to the latest child of that net in whole ``BUFx4`` buffers (SLVT, about 26 ps each),
   rounded down; what the rounding leaves is carried down to the child's children, and a leaf
   buffer (one that drives only registers) takes the nearest whole number, so that registers seldom
   get buffers of their own. Only delay is added, so the latest branch sets the target.

On run 20's placement, the trial sessions gave:

.. list-table:: Balance trials on run 20's tree (placement estimates, SS, edge-triggered ``clk`` registers)
   :header-rows: 1

   * - variant
     - buffers added
     - mean arrival
     - global skew
   * - builder's tree, as run 20 built it
     - 0
     - 410.0 ps
     - 132.8 ps
   * - balance in LVT ``BUFx12``, every gap rounded to the nearest buffer, two passes
     - 929
     - 517.0 ps
     - 49.2 ps
   * - balance in LVT ``BUFx4``, rounded down with the carry, one pass
     - 1,068
     - 452.5 ps
     - 44.6 ps
   * - the same, then the tree in SLVT
     - 1,068
     - 401.7 ps
     - 42.7 ps
   * - the same with a second pass
     - 2,377
     - 470.6 ps (in LVT)
     - 31.9 ps

Rounding each gap to the nearest buffer let the overshoots add up level by level, so that the
latest branch itself moved 40 to 50 ps later in each pass; rounding down and carrying the remainder
keeps it in place. Without the leaf rule the carry put a buffer ahead of every register of about a
quarter of the leaf nets (4,631 buffers in one pass). A second pass halves what is left but costs another 1,300 buffers and 18 ps of
insertion, so the stage makes one. Leaving subtrees of fewer than 60 registers alone
(``CLOCK_BALANCE_MIN_REGISTERS``) used 56 buffers and left 88.2 ps.

The balanced tree needed fewer hold buffers, not more: in a trial session on run 20's placement,
with only the slow corner loaded and before any repair, the hold TNS went from -59.6 ns to
-19.9 ns with the three steps above (1,152 buffers, 38.5 ps of skew), and run 23's tree stage ended
with 5,580 cells named ``hold*`` against run 20's 6,834 (cells in all 144,611 against 144,818).

Hold margin
-----------

Hold is repaired with 10 ps of margin after the tree and 12 ps at global routing, and with 12 ps
more at the SRAM inputs and, since run 19, at the registers that the input ports reach
(``PORT_HOLD_EXTRA_PS``), at the slow and fast corners together. Run 19's extracted route missed
hold at SS by 2.8 ps on ``s_axis_tlast`` to ``u_stream_in.mode[1]``, which had read over 11 ps on
the global-route estimate. The margin comes from the loss of hold slack between the global-route
estimate and the extracted route, measured on run 16's route stage by ``scripts/hold_shift.tcl``
(global-route estimate of ``5_1_grt.odb`` against the extraction of ``5_2_route.odb``, in ``func``,
37,500 endpoints at each corner).

.. list-table:: Loss that covers the endpoints that ended within 30 ps of zero
   :header-rows: 1

   * - corner
     - endpoints
     - 99%
     - 99.9%
     - all
   * - SS
     - 457
     - 25.0 ps
     - 36.4 ps
     - 36.4 ps
   * - TT
     - 15,037
     - 13.5 ps
     - 20.6 ps
     - 29.1 ps
   * - FF
     - 27,745
     - 9.9 ps
     - 15.9 ps
     - 25.8 ps

SRAM inputs lose the most (a mean of 11.5 ps at SS, against 2.7 ps for other register inputs and
1.2 ps for scan inputs), and the flow gives the SRAM clock pins 12 ps more hold uncertainty in its
own repairs. A uniform margin of 20 ps was tried first: after the tree it put 17,900 endpoints
under it, nearly every scan input, whose paths from a neighbour on the same leaf net have little
hold to spare at FF but lose little in routing (5% of them over 4.7 ps). The uniform margin is
therefore 10 ps after the tree and 12 ps at global routing. The endpoints beyond it after routing
are left to the ECO on the routed database.

That margin left run 25 with +1.0 ps of hold at FF, on the scan path from
``u_green_refine.u_sram_g1.read_data[13]`` to ``u_row_buffer.u_sram_rb0.read_data[62]``. The released
block keeps at least 5 ps at FF, because hold inside a block timed flat at the top reads 4 to 6 ps
worse than the block alone. Run 25's loss between its global-route estimate and its extracted route
depends on where the launch and capture clocks of the endpoint's worst hold path part in the tree.
Routing moves the arrivals of the clock branches against each other, so a path whose clocks part
seven or more nets above its registers (a far branch) loses up to three times as much as the others.
``scripts/hold_shift.tcl`` tags each endpoint under 50 ps by where the clocks of its worst hold path
part, and ``scripts/hold_shift_table.py`` gives the loss of each class:

.. list-table:: Loss at FF of the endpoints estimated under 25 ps at global route, run 25
   :header-rows: 1

   * - endpoints
     - clocks part
     - endpoints
     - p99
     - worst
   * - scan inputs
     - on one leaf net
     - 13,115
     - 2.1 ps
     - 5.3 ps
   * - scan inputs
     - 1 to 6 nets up
     - 1,238
     - 3.6 ps
     - 6.3 ps
   * - scan inputs
     - 7 nets up or more
     - 1,405
     - 10.1 ps
     - 17.0 ps
   * - data inputs
     - on one leaf net
     - 1,965
     - 2.4 ps
     - 2.9 ps
   * - data inputs
     - 1 to 6 nets up
     - 4,242
     - 3.7 ps
     - 6.5 ps
   * - data inputs
     - 7 nets up or more
     - 1,508
     - 9.1 ps
     - 13.4 ps

Each class gets the margin that covers its worst loss with the 5 ps, rounded up. The 12 ps margin
stands for the near classes. Before the repair at global route, ``flow/pre_grt.tcl`` gives 12 ps more
hold uncertainty (``FAR_BRANCH_SCAN_HOLD_EXTRA_PS``) to each register whose scan input is reached over
a far branch, and 8 ps more (``FAR_BRANCH_DATA_HOLD_EXTRA_PS``) to each register whose data input is
reached over one with under 20 ps of hold on placement estimates. The uncertainty sits on the
register's clock pin, so it reaches both of its inputs, and the data inputs are classed only near the
margin for that reason. On run 25's tree this tags 2,371 registers (1,467 for their scan input, 904
for their data input).

Two wider classes were tried first at global route on run 25's tree. Giving 12 ps to every register
with any hold path between two leaf nets (10,864 registers) put 15,080 endpoints under the margin,
and the repair had not worked through them after 12 minutes and about 3,800 hold buffers. Splitting
that class into scan inputs (12 ps) and data inputs under 25 ps (8 ps) still left 10,111 endpoints
under the margin, against 985 in run 25, and the repair works through about 80 a minute. Both runs
were stopped there.
