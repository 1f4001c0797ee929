Physical flow
=============

Whitchurch-HDR is hardened as one flat ASAP7 macro with the OpenROAD flow scripts (ORFS). The
project's own files set up ORFS and add hook scripts for the outline, the SRAM row, the pin order,
the power grid and scan. The flow runs from RTL to the GDS and the hand-off views, and ``make signoff`` runs the
sign-off command and the project's own checks on the result.

Running the stages
------------------

Run each stage from the repository root:

.. code-block:: sh

   make synth
   make floorplan
   make place              # global placement, scan stitching and the checks after it
   make detail-place       # repair of slews and loads, then legal placement
   make repair-place       # timing repair on the legal placement (setup at SS, hold at FF)
   make cts                # clock trees, SRAM clock taps, lite_clk delay, timing repair
   make grt                # global route with the flow's repair and antenna repair
   make route              # detailed route and fill cells
   make eco                # ECO repairs on the routed database: clock-pin slew, slew, hold
   make eco-route          # detailed routing of the ECO's database from its global route
   make clock-vt           # Vt balance of the ungated clk subtree on the routed database
   make finish             # metal fill, final database, netlist, parasitics and GDS
   make handoff            # GDS, abstract, netlist, parasitics, SDC and a timing view a corner
   make signoff            # the whole sign-off run, the own checks and the scan shift simulation
   make placed-timing      # setup and hold at the slow corner before and after that repair
   make check-floorplan
   make picture            # layout picture after the timing repair

Each target runs the stages before it when needed. ``NUM_CORES`` sets the OpenROAD thread count
(12 by default). Keep it at 12, because the recorded runs were made at 12 and the router repeats
exactly only at one count. The Makefile passes it to ORFS in a variable expanded when the Makefile is
read (``ORFS :=``), so a count set for one target alone does not reach ORFS: run 20 was meant to route
at 14 threads that way and routed at 12, as its route log's ``ORD-0030`` line shows. ``ORFS_ARGS`` passes further variables to ORFS, for example
``ORFS_ARGS=SKIP_REPORT_METRICS=0`` to have the flow's own metric reports back.

A stage is rerun when the content of its inputs changes. The Makefile keeps a SHA-256 stamp of
each stage's inputs and of the stamp of the stage before it in ``build/flow/stamps``. Touching a
file without changing it does not rerun anything, and a changed file reruns its stage and every
later stage. The inputs are:

========== ================================================================================
Stage      Inputs
========== ================================================================================
synth      ``rtl/*.sv``, the SDC, ``flow/config.mk``
floorplan  the SDC, ``flow/config.mk``, ``flow/floorplan.tcl``, ``flow/scan_swap.tcl``,
           ``flow/pin_order.tcl``, ``flow/macro_place.tcl``, ``flow/pdn.tcl``
place      the SDC, ``flow/place.mk``, ``flow/post_global_place.tcl``,
           ``flow/port_buffers.tcl``, ``flow/scan_stitch.tcl``, ``flow/check_place.tcl``
detail-    ``flow/place.mk``, ``flow/pre_resize.tcl``, ``flow/post_resize.tcl``
place
repair-    ``flow/place.mk``
place
cts        the SDC, ``flow/cts.mk``, ``flow/pre_cts.tcl``, ``flow/post_cts.tcl``,
           ``flow/clock_taps.tcl``, ``flow/scan_reorder.tcl``, ``flow/eco_procs.tcl``,
           ``flow/tree_report.tcl``, ``flow/clock_balance.tcl``
grt        ``flow/route.mk``, ``flow/pre_grt.tcl``, ``flow/post_grt.tcl``,
           ``flow/tree_report.tcl``, ``flow/eco_procs.tcl``, ``flow/cts.mk``
route,     ``flow/route.mk``
finish
eco        ``flow/eco.tcl``, ``flow/eco_procs.tcl``, ``flow/eco_extract.tcl``
eco-route  ``flow/eco_route.tcl``, or the script that ``ECO_ROUTE_SCRIPT`` names
clock-vt   ``flow/clock_vt.tcl``, ``flow/tree_report.tcl``, ``flow/eco_extract.tcl``, the SDC
========== ================================================================================

``make -s placed-odb`` prints the path of the placed database, and ``make clean`` removes
``build/flow``.

Outputs
-------

ORFS writes under ``build/flow`` in its usual layout:

================================================== ============================================
Path                                               Contents
================================================== ============================================
``results/asap7/whitchurch_hdr/base/1_synth.odb``  synthesised netlist (``1_2_yosys.v`` as
                                                   Verilog)
``results/.../2_floorplan.odb``                    outline, SRAMs, pins, taps, power grid, scan
                                                   flops
``results/.../3_3_place_gp.odb``                   global placement with stitched scan chains
``results/.../3_5_place_dp.odb``                   legal placement after repair of slews and
                                                   loads
``results/.../3_6_place_repair_timing.odb``        after timing repair
``reports/.../placed_timing_dp/``,                 ``summary.txt``, the worst paths and the
``reports/.../placed_timing/``                     failing endpoints grouped by register, on
                                                   3_5 and on 3_6
``reports/.../synth_stat.txt``                     synthesis area, read by the outline script
``reports/.../floorplan_outline.txt``              outline computed from that area
``reports/.../scan_chains.tsv``                    length, lockup latch and inversion of each
                                                   chain
``reports/.../scan_chains_order.tsv``              flops of each chain in shift order
``logs/asap7/whitchurch_hdr/base/``                one log for each step
================================================== ============================================

Settings
--------

``flow/config.mk`` holds the settings of synthesis and floorplan, and includes ``flow/place.mk``
for those of placement and repair, so that a placement setting does not rerun synthesis. The main
choices are:

- LVT and SLVT cells, LVT first, so that flops and clock buffers are LVT. The SLVT share must stay
  at or below 35% of the cells, and the placement check fails above it.
- Synthesis at the slow corner (``CORNER = WC``), and repair at the slow and fast corners
  (``CORNERS = slow fast``), each with the SRAM's Liberty.
- An empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc -booth -arith_tree``, with
  ``ABC_AREA = 1``. Yosys' own adders, Booth multipliers and carry-save trees for the sums of
  several operands map the datapath for delay; ABC's area script also maps for delay at the given
  period, and finishes in minutes. Against ``-noabc`` alone this took the worst setup slack before
  placement from -145 to +121 ps for 11% more cells (run 02 in ``runs/``).
- ``DONT_USE_CELLS`` bars ``DFFHQx4``, which has no scan twin, and leaves the ICG and SDFH cells
  usable. The platform assigns this variable after the design's file, so it is overridden.
- Flat synthesis, so that the scan scripts edit one flat block. Register names keep their
  hierarchical prefix (``u_regs.``).
- No per-stage metric reports from the flow (``SKIP_REPORT_METRICS = 1``), which took about 4 minutes
  a stage; ``scripts/placed_timing.tcl`` reports placed timing.
- Routability-driven global placement at a target density of 0.62. About half of the free area
  is filled after scan and repair, and a local density a little above that keeps datapaths short
  without reaching the 65% at which legalisation starts to cost slack. Timing-driven placement is
  off: at 120,000 cells each of its repair rounds took over 20 minutes.

Hooks
-----

============================== ========================= =============================================
Script                         ORFS hook                 What it does
============================== ========================= =============================================
``flow/floorplan.tcl``         ``PRE_FLOORPLAN_TCL``     Reads the synthesis area, adds the scan
                                                         flops' extra area, sizes the 2:1 outline
                                                         and sets ``DIE_AREA`` and ``CORE_AREA``
                                                         unless they are given.
``flow/scan_swap.tcl``         ``POST_FLOORPLAN_TCL``    Replaces every ``DFFHQN`` by the ``SDFH`` of
                                                         the same drive and flavour, with ``SE`` on
                                                         ``scan_en`` and ``SI`` tied low.
``flow/pin_order.tcl``         ``IO_CONSTRAINTS``        Places every signal pin in the fixed order.
``flow/macro_place.tcl``       ``MACRO_PLACEMENT_TCL``   Places the nine SRAMs along the south edge
                                                         in data-flow order.
``flow/pdn.tcl``               ``PDN_TCL``               Builds the power grid up to the M8 and M9
                                                         supply pins.
``flow/post_global_place.tcl`` ``POST_GLOBAL_PLACE_TCL`` Runs the three scripts below.
``flow/port_buffers.tcl``      (from the hook above)     Moves each port's buffer onto its pin.
``flow/scan_stitch.tcl``       (from the hook above)     Stitches 16 chains by location.
``flow/check_place.tcl``       (from the hook above)     Stops the flow on a failed check.
``flow/pre_resize.tcl``        ``PRE_RESIZE_TCL``        Lifts the case analysis on ``scan_en``, so
                                                         that repair_design buffers its 18,000
                                                         loads.
``flow/post_resize.tcl``       ``POST_RESIZE_TCL``       Sets the case analysis again.
``flow/pre_cts.tcl``           ``PRE_CTS_TCL``           Estimates clock wires on M5 and takes the
                                                         SRAM clock pins off the tree.
``flow/post_cts.tcl``          ``POST_CTS_TCL``          Centres the drivers of slow nets that
                                                         clock a port register, splits slow leaf
                                                         nets by copies of their driver, balances
                                                         the ``clk`` tree
                                                         (``flow/clock_balance.tcl``), runs
                                                         ``flow/clock_taps.tcl``, balances the port
                                                         registers, reorders the scan chains, reads
                                                         the SDC with ``clock_tree_built``, reports
                                                         the tree and repairs setup and hold with
                                                         ``CTS_HOLD_SLACK_MARGIN``.
``flow/clock_taps.tcl``        (from the hook above)     Taps the SRAM clocks from the tree and
                                                         delays ``lite_clk`` to ``clk``'s mean
                                                         arrival.
``flow/scan_reorder.tcl``      (from the hook above)     Orders each chain's ``clk`` flops by leaf
                                                         net, nearest branch next.
``flow/tree_report.tcl``       (from the hooks)          Prints insertion, global skew, gated and
                                                         ungated arrival, port-register spread and
                                                         leaf slew at SS.
``flow/pre_grt.tcl``           ``PRE_GLOBAL_ROUTE_TCL``  Sets the stage's hold, setup, slew and
                                                         capacitance margins (``GRT_*`` in
                                                         ``flow/route.mk``) and balances the
                                                         port registers again under the SDC for the
                                                         built tree.
``flow/post_grt.tcl``          ``POST_GLOBAL_ROUTE_TCL`` Reports the tree on the global-route
                                                         estimate.
============================== ========================= =============================================

Checks after placement
----------------------

``flow/check_place.tcl`` runs inside the global placement step, and the step fails, without
writing ``3_3_place_gp.odb``, when any of these is found:

- an unconstrained endpoint or any other ``check_setup`` finding,
- a query in the SDC that matches nothing (the SDC is read again with each query counted),
- an SRAM that is not fixed, lies outside the core, is off the manufacturing grid, overlaps
  another SRAM or covers a row,
- an unconnected supply pin, or a supply net that fails ``check_power_grid``,
- an SLVT share above 35%.

``make check-floorplan`` runs ``scripts/check_floorplan.py``, the project's floorplan check, on
the floorplan and placed databases. It checks the utilisation (54% +- 1 point at floorplan,
taps and end caps aside),
the 2:1 outline, the SRAM row and its keep-outs, the pin order, the routing layers and the scan
chains. ``make check-floorplan-selftest`` mirrors one SRAM and raises ``MAX_ROUTING_LAYER`` in
turn, and fails unless the check catches both. ``make check-place-selftest`` runs
``flow/check_place.tcl`` on the placed database as built, which must pass, and then with an SDC
query that matches nothing, with ``lite_clk`` deleted (unconstrained endpoints), with one SRAM moved
onto its neighbour and with one cell's VDD pin disconnected; each must fail and name its fault.

Clock trees
-----------

``clk`` and ``lite_clk`` enter on the west edge. The flow's tree builder builds both trees from
``BUFx12`` with clock wires estimated at M5's resistance (19 ohm/um, against the platform's
51 ohm/um for clocks). The SRAM clock pins are taken off ``clk`` before the tree is built, because
the builder would otherwise give the SRAMs a macro tree of their own, balanced only coarsely
against the registers.

Since commit 889e614 the tree stage then balances the ``clk`` tree on static timing at SS
(``flow/clock_balance.tcl``, *Floorplan*, "Balance by static timing"): slow leaf nets are split by
copies of their driver, clock gates with over 35 ps of output slew are sized up, the tree's buffers
take their SLVT twins, and every branch is delayed to the latest one in ``BUFx4`` steps. Run 23 took
this flow to global route only; runs 20 to 22 were built without it.

``flow/clock_taps.tcl`` then connects each SRAM clock through a ``BUFx12`` of its own to an ungated
net of the ``clk`` tree. The net is chosen so that the SRAM clock arrives at least 58 ps (the
SRAM's 50 ps hold and 8 ps of hold uncertainty) before the mean clock of the registers that drive
the SRAM's inputs, at the fast corner, where tree delays are shortest. The lead is measured after
each try, and a net further up the tree is taken when it falls short. The lead costs about twice as
much setup at the slow corner on the SRAM input paths, which start at registers and have the
margin, and gives the same to the SRAM read paths.

``lite_clk`` has 129 sinks against about 18,000 on ``clk``, so its tree is far shorter. The
script adds ``BUFx4`` delay buffers between the ``lite_clk`` port and its tree until its mean
arrival at the slow corner matches ``clk``'s. Both trees are made of buffers and wire, so the
balance holds at the fast corner too.

Before the taps, the driver of each net that clocks a port register and reads over 45 ps at SS moves
to the centre of its sinks, leaf nets whose clock pins read over 45 ps at SS are split into
clusters, each with a ``BUFx12`` of its own, and after them port registers far from their mean move to a nearby
leaf net. The floorplan guide derives the tree's settings and gives its figures.

Sign-off counts a port register's clock arrival from the mean arrival of all the clock's registers,
not from the port registers' own mean. The tree report (``flow/tree_report.tcl``), the port balance
and the ECO's port-skew step count from the port registers' own mean, which in run 20 lay 22.5 ps
after the mean of all registers at SS; they are not yet changed. The ``clock-vt`` stage (below)
measures against sign-off's mean.

Only then is the SDC read with ``clock_tree_built`` set, since a port delay that has a reference
pin can't be replaced later in the same session, and the port budgets must count from the final
mean arrival. The flow's timing repair (setup at the slow corner, hold at both with a 10 ps
margin, 22 ps at the SRAM inputs and at the registers behind the input ports) runs after that, and
again at global routing with a 12 ps margin (24 ps at those inputs). The floorplan guide derives
the margin from the hold slack that routing took in run 16.

Routing and finishing
---------------------

Global routing uses the flow's defaults on M2 to M7, with its repair of slews, loads and timing
on the global-route parasitics and its antenna repair. The repair fixes slews 20% and loads 10% under
their limits and setup to 5 ps (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``, ``GRT_SETUP_SLACK_MARGIN``):
in run 18 it repaired them to the limits and the extracted route showed 11 pins up to 21.9 ps (7%)
over the 320 ps slew limit; with 10% in run 19 it showed 4, on a 97 um net whose extracted wire
capacitance was 18% above the estimate. Any such miss makes the ECO change the routed block. Detailed routing, fill cells, metal fill
and the GDS follow the flow's defaults. The flow's own drop analysis in the final report is
switched off (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty), because the platform gives
M8 and M9 no resistance; sign-off measures the drop from the M9 supply pins.

Time and memory
---------------

The table gives each stage's time and peak memory at 12 threads, from the logs of run 20 (one
``make signoff`` from an empty build folder, 4 h 4 min 38 s) unless a row names another run.
Detailed routing sets the machine's size.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - ``synth``, ``floorplan``
     - 7 min 4 s
     - 1.9 GB
   * - ``place``, ``detail-place``, ``repair-place``
     - 25 min 46 s
     - 2.3 GB
   * - ``cts``
     - 28 min 29 s
     - 3.0 GB
   * - ``grt``
     - 45 min 53 s
     - 4.5 GB
   * - ``route``
     - 1 h 37 min 36 s (pin access 9 min, router 1 h 26 min)
     - 33.0 GB
   * - ``eco`` (nothing to repair), ``eco-route`` (nothing to route)
     - 3 min 33 s
     - 4.2 GB (machine, sampled)
   * - ``eco-route``, full route after a repair (run 18)
     - 2 h 3 min (router 1 h 52 min)
     - 42.5 GB
   * - ``clock-vt`` (run 21)
     - 5 min 15 s
     - not measured
   * - ``finish``
     - 3 min 20 s
     - 3.6 GB
   * - whole sign-off run, own checks and scan shift side by side
     - 32 min 58 s
     - 23.8 GB (machine, sampled)

The router's memory does not follow its thread count. It keeps every worker of a batch, each with
a design-rule checker that holds every shape in the worker's box and a 2 um halo, until the batch
ends, and one batch (one colour of a 2 x 2 checkerboard, up to 1,024 workers, a size that
``detailed_route`` does not offer to change) covers the whole die. The V1 cuts that join the M1 and
M2 follow-pin rails are 3.9 million of the block's 4.2 million V1 shapes, so they dominate what
each checker holds. On a copy of run 18's global route with those cuts at a 0.54 um pitch, the
router held about 40% less at 10% and 20% of its first pass (*Run records*, run 18), and the grid
has had that pitch since run 19 (floorplan guide, *Power grid*).

ECO on the routed database
--------------------------

``make eco`` runs ``flow/eco.tcl`` between detailed routing and finishing, through the flow's
``run`` target at a fixed six threads. It reads ``5_3_fillcell.odb`` and has
``flow/eco_extract.tcl`` extract the parasitics in a session of its own with the platform's
extraction rules, as sign-off does. The extraction must not share a session with the repairs:
``extract_parasitics`` rewrites every routed wire of the database it reads and drops the router's
minimum-area patches, and a database saved after it shows markers on every routing tile (a 60 x 49
um window of run 16's route read 56,653 markers after extraction, 91 without it). The ECO then reads
the SPEF for the slow and the fast corner and the SDC with the tree built.

When no endpoint misses setup or hold, no pin breaks a slew, capacitance or fanout limit and no
register clock pin reads over the limit at which the split below would act (50 ps, or 62 ps on a
net that clocks a port register; nets that drive a clock gate are never split), the ECO writes the routed database unchanged and marks it so, and
the ECO route passes it on. Run 18's ECO did not pass: it found 11 slew misses and one net that
clocks a port register at 70.1 ps. Otherwise it, in order:

#. if ``ECO_PORT_SKEW_PS`` gives a limit, moves a port register whose clock arrives further than that
   from the mean of all port registers to a leaf net within 40 um nearer the mean (off by default;
   the tree stage and global routing run the same step with sign-off's midway arrivals);
#. splits each clock net whose register clock pins see more than 50 ps of slew at the slow corner
   into clusters of at most 20 um and 12 pins, each behind a ``BUFx12``, unless it drives a clock
   gate (run 19's ECO split ``delaynet_58_clk`` ahead of a gate at 50.4 ps before this rule). A net that clocks a port
   register is split only above 62 ps (``ECO_PORT_CLOCK_SLEW``), since its buffer would delay that
   register by about 30 ps against the others (run 16);
#. puts a ``BUFx4`` ahead of the input pins of each data net that read over Liberty's slew limit on
   the extracted parasitics: halfway along an L-shaped path from the net's driver to those pins that
   misses the SRAMs (else along the straight line, nearer the pins), or at the pins' centre when they
   lie within 40 um of the driver. The repair below cannot do this, because after ``read_spef`` it
   times on wire-load estimates (EST-0027): in run 28 it left the scan-enable pin of a clock gate's
   clone, 275 um from its ``BUFx24`` driver, at 440.9 ps against 320;
#. repairs slews and loads with a 10% margin, hold at both corners with an 8 ps margin, and setup;
#. legalises with every unchanged cell locked, removes the wires of each net on a new, resized or
   moved cell and of each reconnected clock net, and global-routes them incrementally, then writes
   ``5_4_eco.odb``.

``make eco-route`` then runs ``flow/eco_route.tcl`` at a fixed 12 threads. It removes every signal
wire, routes the whole block again from the ECO's guides with the route stage's settings, places the
fill cells again and writes ``5_5_eco_route.odb`` and ``5_route.odb``. This takes as long as the
route stage (2 h 3 min at 12 threads and 42.5 GB for a 71-cell ECO in run 18).

``make clock-vt`` runs ``flow/clock_vt.tcl`` on ``5_5_eco_route.odb``. It extracts the route and
measures, at the slow corner, how far the ``clk`` port registers lie from the mean arrival of all
``clk`` registers, as sign-off does. The tree builder gives the ungated registers a subtree of their
own (``clk_regs``), which reached them about 40 ps after the gated subtrees in run 20, and most port
registers sit on it, so run 20 missed sign-off's 50 ps at SS by 11.6 ps. Over 40 ps
(``CLOCK_VT_PORT_SKEW_PS``), the stage swaps each LVT buffer whose sinks are only ungated ``clk``
registers, dummy loads or buffers already taken for its SLVT twin, which has the same outline and
pins, so that no wire changes. It keeps the swap only if the spread falls and setup and hold stay
met at both corners, and writes ``5_6_clock_vt.odb`` and ``5_route.odb``; its clean step removes
``5_route.odb``, so that finishing fails if the stage does. On run 20's routed database it swapped
24 buffers, and the spread fell from 61.6 to 37.2 ps, with setup unchanged (+0.74 ps) and hold from
+4.74 to +3.37 ps on its own extraction. ``make finish`` depends on ``clock-vt``.

``ECO_ROUTE_SCRIPT=flow/eco_route_incremental.tcl`` keeps every untouched wire and routes only the
nets without one. It refuses a database that holds extraction segments and reports how many kept
wires the router changed. In run 18 it routed the 133 nets of a 71-cell ECO in its first pass, but
left 1,127 markers, of which 784 were M1 and M2 spacing markers that the next two passes did not
reduce, and then stopped on DRT-1231 (a pin without an access point) on an untouched net, after
1 h 17 min and 43.3 GB. Its first two passes each visited every tile of the die (32 and 31
minutes), so it saved no time over the full route either. Where the router stops with DRT-1231, ``ECO_ROUTE_EXTRA_PINS`` names pins whose nets
lose their wires too.

Run 26 (*Run records*) tried the incremental route on a copy of run 25's routed block with 26 forced
hold buffers, after the ECO had also removed the wires of the 230 nets that its cells disturb
(``flow/eco_disturbed.tcl``). It stopped twice on DRT-1231 at untouched nets of
``u_green_refine.u_column_delay``, each found only when the router stopped there, and routed clean on
its third attempt, in which the router took 36 min 7 s (run 25's full route 41 min 47 s) and changed
343 of 141,258 kept wires. Every pass of the installed router visits every tile, so its first pass
took 13 to 15 minutes for 302 nets as for all of them. An ECO route therefore costs about one route
stage whichever script runs it, and more for each DRT-1231 restart. This is a property of the flow,
not a sign-off miss, so the full reroute stays the default of ``make eco-route``.

In run 16 the ECO closed clock-pin slew (197.3 ps on 113 pins before, 43.9 ps at most after), pin
slew at SS and FF, and hold at SS, and opened two misses: hold at TT and FF (-3.6 and -5.7 ps, four
endpoints), because the resizer timed the nets it created without wires (EST-0027) and the full
reroute moved every net's parasitics after the repair, and port-register skew at SS (59.0 ps against
50), because two split ``clk_regs`` nets delayed five port registers by about 30 ps. Since run 18 the
tree stage does the split and the port balance, and hold is repaired before routing, so that the
ECO should find little or nothing to do.

Hand-off views
--------------

``make handoff`` writes ``build/flow/handoff/``: the GDS, the abstract LEF, the final netlist, the
parasitics (SPEF), the SDC for each of ``func`` and ``shift`` (the project's SDC with
``SIGNOFF_MODE`` and ``clock_tree_built`` set at its top), a Liberty timing view for each of the SS,
TT and FF corners, and the pin-order file with its check. ``scripts/handoff_sdc_check.tcl`` reads
each SDC in an OpenSTA session of its own on the final netlist and parasitics at SS, as a user of the
views would, and fails when a clock is not propagated, since the port budgets would then count from
the ideal edge. ``make handoff-sdc-selftest`` shows it failing on a file without
``clock_tree_built``.
``scripts/handoff_views.tcl`` writes each view in an OpenROAD session that has only that corner's
libraries loaded, because with several corners loaded the fast view takes the slow corner's
clock-to-output times. The clock ports' driving cell is dropped before the views are written,
since the timing model would count it into every arc and the integrating block drives the clock
pins from its own tree.

Scan
----

Scan is inserted by the flow, not by the RTL. After the floorplan every flop is an ``SDFH``,
whose only output is ``QN``, so each flop inverts the shifted data. After global placement the
flops are ordered along a snake of horizontal bands and cut into 16 chains whose lengths differ by
at most one. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, each through a port buffer.
The flops on ``lite_clk`` (``u_regs`` and any flop whose clock traces back to ``lite_clk``) come
last, so that they end one chain. Where that chain passes from ``clk`` to ``lite_clk`` it goes
through a ``DLLx1`` lockup latch clocked by the last ``clk`` flop's clock.

After the clock tree, ``flow/scan_reorder.tcl`` keeps each chain's flops, its first and last flop
and its lockup latch, and orders the ``clk`` flops between by the leaf net that clocks them, the
nearest branch next. Neighbours on one leaf net need no hold buffer on their scan path. In run 18
this cut the leaf-net changes along the chains from 10,942 to 2,832, and the scan shift simulation
passed on the reordered netlist of the earlier tree. ``scan_chains_order_cts.tsv`` in the reports
gives the new order.

``scan_chains.tsv`` gives each chain's length and whether it inverts. A chain of odd length
inverts the data from ``scan_in`` to ``scan_out``. ``scan_chains_order.tsv`` gives, for each flop,
the number of inversions between its captured state and ``scan_out``.

Constraints
-----------

``constraints/whitchurch_hdr.sdc`` serves both modes. The Tcl or environment variable
``SIGNOFF_MODE`` selects ``func`` (the default) or ``shift``. The flow runs in ``func``, with
``scan_en`` held low. The SDC honours ``clock_tree_built``. After clock tree synthesis, set
``::clock_tree_built 1`` and source the SDC again in ``POST_CTS_TCL`` (with
``SKIP_CTS_REPAIR_TIMING = 1``), so that the port delays count from the registers' mean clock
arrival. ``FLOW_SDC_FILE`` carries the SDC's path into the later stages, where ORFS has unset
``SDC_FILE``.

``signoff/whitchurch_hdr.toml`` holds the ``[[timing.port]]`` entries for the ports that the
interface specification gives no budget (resets, scan, and every port in shift), each with its
reason.

Functional ECOs
---------------

A change to the released block is made as an ECO in ``eco/NAME/``, so that the release's RTL, flow
and database stay as they are and ``make signoff`` at a later commit still rebuilds the release. The
Makefile includes every ``eco/*/*.mk``. For ``frame_done`` (STATUS bit 5 FRAME_DONE):

.. code-block:: sh

   make frame-done-src      # copy of the checkout with eco/frame_done/*.patch applied, cases regenerated
   make frame-done-synth    # the copy's RTL synthesised once, the netlist that equivalence compares with
   make frame-done-bench    # signoff --only lock,design,bench,mutants of the ECO's configuration on the copy
   make frame-done-mutants  # eight mutants of the changed RTL lines against the bench
   make frame-done-layout   # the layout ECO on the release's final database

``FRAME_DONE_BUILD`` (``build/eco/frame_done``) holds the copy, its synthesis and the ECO's layout.
Each target reruns only when the hash of its inputs changes. The patches are applied in the order
that ``eco/frame_done/eco.mk`` lists, and a missing patch, a rejected hunk or a hunk that needs fuzz
stops the copy.

``eco/frame_done/compare_registers.py`` finds the registers that the change adds or whose next state
it changes, by random simulation of both synthesised netlists from shared leaves and an ABC proof of
the rest, since ABC maps the whole design afresh after any RTL change and a structural comparison
flags thousands of registers. For ``frame_done`` it finds five new registers (four on ``clk``, one on
``lite_clk``) and four changed ones (``u_color_refine.out_frame_first`` and ``u_regs.s_axil_rdata``
bits 5, 8 and 9).

``make frame-done-layout`` then works on a copy of the release's ``6_final.odb`` in steps, each
keeping its database: the changed cones copied from the patched synthesis as new cells and the dead
gates removed (``patch.tcl``), the new cells placed in free sites beside their logic with every other
cell locked (``place.tcl``), the new registers clocked from the nearest leaf of their own clock
(``clock.tcl``), stitched into the scan chains (``scan.tcl``: the ``lite_clk`` register into chain 15's
``lite_clk`` segment, each ``clk`` register into a different one of the 1,126-flop chains 11 to 14), an
incremental global route of the changed and disturbed nets (``global_route.tcl``), a hold repair of
the new paths, the incremental detailed route with the DRT-1231 restarts of run 26 (``route.sh``), and
the flow's own fill, final report and GDS. ``signoff/whitchurch_hdr_frame_done.toml`` signs off the
result from the copy's root with the same locked limits.
