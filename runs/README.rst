Run records
===========

One row for each run that decided something, newest last. Setup and hold are at the slow corner (SS)
with ideal clocks, 5% OCV (10% on the SRAM's view) and 30 ps of setup uncertainty, from
``scripts/placed_timing.tcl`` unless the row says otherwise. Runs 08, 11, 13 and 18 reached global routing, runs 12, 13, 18, 19 and 20 detailed routing, and runs 14, 16, 18, 20 and 21 the GDS. Area is the standard-cell area with scan flops; the nine
SRAMs add 12,640.3 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 6942b83
     - synthesis, LANES = 1 and 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,058 (LANES 1), 29,190 (LANES 2), before scan
     - ``01_first_synthesis.rst``
   * - 02
     - 6942b83, 7f8d98c
     - synthesis
     - -145.0, then +121.1 (no wires)
     - -35,108.9, then 0
     - n/a
     - n/a
     - n/a
     - 15,153, then 16,142, before scan
     - ``02_synthesis_settings.rst``
   * - 03
     - before 7f8d98c
     - 3_5 detailed placement, failed (DPL-0033)
     - -434 at global placement, before repair
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - ``03_detailed_placement_blockage.rst``
   * - 04
     - 7f8d98c, flow before 2589e35
     - 3_5 detailed placement
     - -359.8
     - -17,937.6
     - +17.6
     - n/a
     - n/a
     - 17,909.9
     - ``04_first_placement.rst``
   * - 05
     - 430be24
     - 3_6 timing repair after placement
     - -347.8 before repair, -26.1 after
     - -9,434.8 before, -55.2 after
     - +17.4
     - n/a
     - n/a
     - 18,261.6 before repair
     - ``05_pins_and_placement_repair.rst``
   * - 06
     - 30a2abd
     - stopped during synthesis; replaced by run 07
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - 07
     - d804415
     - 3_6 timing repair after placement
     - -106.7 before repair, -3.1 after
     - -4,140.5 before, -9.7 after
     - +18.7
     - n/a
     - n/a
     - 18,097.9 after repair
     - ``07_placement_closed.rst``
   * - 08
     - d804415 (run 07's database)
     - 5_1 global route after the flow's own clock tree, exploratory
     - not judged (SDC not read again after the tree)
     - not judged
     - not judged
     - 0
     - n/a
     - as run 07, plus 134 clock delay buffers
     - ``08_first_global_route.rst``
   * - 09
     - d804415 (run 07's database), with ``flow/post_cts.tcl``
     - 4_1 clock tree with repair, exploratory
     - -22.1 after repair (propagated clocks)
     - -112.8 after repair
     - -355.3 before repair, -329.9 after (FF, flow's report)
     - n/a
     - n/a
     - as run 07, plus the tree and 142 repair buffers
     - ``09_clock_tree_constraints.rst``
   * - 10
     - 33f7fff, run 07's build
     - whole ``signoff run``: OPEN, 7 checks pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``10_whole_signoff_before_routing.rst``
   * - 11
     - e0cd0b0
     - 5_1 global route, after the plan's SRAM taps and lite_clk delay
     - -48.5 at global route before repair, +0.016 after (flow's report)
     - -6,015.5 before repair, 0 after
     - +10.0 after repair (flow's report, SS and FF)
     - 0
     - n/a
     - 147,448 cells
     - ``11_clock_tree_and_global_route.rst``
   * - 12
     - fcc3b48
     - 5_2 detailed route, failed (DRT-0255 at the SRAM pins, off the M4 tracks)
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - as run 11
     - ``12_detailed_route_sram_pins.rst``
   * - 13
     - a8a52e9
     - 5_2 detailed route, in progress when committed
     - -50.8 at global route before repair, -0.001 after (flow's report)
     - -6,040.2 before repair, 0 after
     - +10.0 after the global-route repair (flow's report, SS and FF)
     - 0
     - 15,337 router markers after the first iteration, 1,471 after the second
     - 151,025 cells after the tree
     - ``13_rebuild_to_detailed_route.rst``
   * - 14
     - 39ef196
     - 6_final GDS, whole sign-off run, hand-off views; ECO repairs made, its routing did not complete
     - +13.5 at SS (sign-off, func); +136.2 at TT, +205.4 at FF
     - 0
     - -0.7 at SS on one scan input (sign-off); +1.3 TT, +0.04 FF
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 20,013 cell area, die 57,318
     - ``14_routed_gds_and_whole_signoff.rst``
   * - 15
     - fc23fa4
     - whole sign-off run on run 14's layout: verdict OPEN
     - as run 14
     - 0
     - as run 14
     - 0
     - 0 sign-off DRC violations
     - as run 14
     - ``15_whole_signoff_open.rst``
   * - 16
     - 14fde60
     - ECO repairs, full reroute from the ECO's guides, 6_final GDS, whole sign-off run
     - +13.0 at SS (sign-off, func); +135.3 at TT, +204.0 at FF
     - 0
     - +3.3 at SS; -3.6 at TT, -5.7 at FF (4 endpoints)
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 20,051 cell area, die 57,318
     - ``16_eco_routed_and_whole_signoff.rst``
   * - 17
     - 30023a5
     - ECO repairs with the port-register guard; not routed
     - +13.5 at SS before routing (ECO's own timing, new nets without wires)
     - 0
     - +8.0 (ECO's own timing, SS and FF)
     - n/a
     - not reached
     - n/a
     - ``17_eco_port_register_guard.rst``
   * - 18
     - 02e89b2 to 52ea273
     - tree with smaller clusters, leaf split, port balance and scan order; hold repaired before
       routing; detailed route, ECO with full reroute, 6_final GDS, whole sign-off run (FAIL:
       ``clk`` port skew at SS and TT, and two stale pending rows), hand-off views, release run
     - +1.7 at SS (sign-off, func); +141.9 at TT, +195.2 at FF
     - 0
     - +13.2 at SS, +11.5 at TT, +3.0 at FF (sign-off, both modes)
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 19,210 cell area, die 57,318
     - ``18_tree_and_hold_before_routing.rst``
   * - 19
     - 54a6e70
     - sparser M1-M2 follow-pin cuts, centred port-register clock nets, global-route slew and setup
       margins, ECO pass condition; one ``make signoff`` from an empty build folder, stopped at
       the ECO's full reroute (ECO found a hold miss at SS, four slew misses, a clock-gate net at
       50.4 ps)
     - +11.1 at SS (ECO's extraction, func)
     - 0
     - -2.66 at SS, +3.44 at FF (ECO's extraction, func)
     - n/a
     - 0 router markers; DRC not run
     - die 57,318
     - ``19_one_clean_make_signoff.rst``
   * - 20
     - a52538c (bd99e7b for the sign-off run)
     - run 19's flow with port-input hold uncertainty, a 20% slew margin at global route and no ECO
       split of clock-gate nets; one ``make signoff`` from an empty build folder in 4 h 5 min at
       33.0 GB; the ECO passed the block on; whole sign-off run (FAIL: ``clk`` port skew at SS,
       61.6 ps)
     - +0.4 at SS (sign-off, func); +137.3 at TT, +201.9 at FF
     - 0
     - +6.7 at SS, +5.7 at TT, +4.7 at FF (sign-off, both modes)
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 19,268 cell area, die 57,318
     - ``20_make_signoff_in_four_hours.rst``
   * - 21
     - 57a7376 (flow), acffbdb (sign-off run)
     - clock-vt stage on run 20's routed database (24 clock buffers of the ungated ``clk`` subtree
       to SLVT, no rerouting), finishing, whole sign-off run twice (FAIL on a stale pending row,
       then SIGNOFF PASS)
     - +0.8 at SS (sign-off, func); +139.3 at TT, +211.2 at FF
     - 0
     - +6.7 at SS, +4.0 at TT, +3.4 at FF (sign-off, both modes)
     - 0
     - 0 router markers (run 20's route); 0 sign-off DRC violations
     - 19,268 cell area, die 57,318
     - ``21_clock_vt_stage.rst``
   * - 22
     - 74db09a
     - one ``make signoff`` from an empty build folder with the clock-vt stage, 4 h 47 min at
       33.0 GB on a machine shared with run 23; final database bit for bit run 21's; whole sign-off
       run SIGNOFF PASS (28 groups, lock compared); own global-skew check fails (132.3 ps)
     - +0.8 at SS (sign-off, func); +139.3 at TT, +211.2 at FF
     - 0
     - +6.7 at SS, +4.0 at TT, +3.4 at FF (sign-off, both modes)
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 19,268 cell area, die 57,318
     - ``22_clean_make_signoff_with_clock_vt.rst``
   * - 23
     - 889e614
     - tree stage that balances the ``clk`` tree by static timing (clock gates sized up, tree in
       SLVT, delay buffers to the latest branch, leaf splits by copies of the driver), to global route
       at 4 threads from run 20's placement; flip-flop global skew 44.9 ps on the global-route
       estimate
     - +2.97 on the global-route estimate
     - 0
     - +11.86 on the global-route estimate
     - 0
     - not routed
     - not measured
     - ``23_tree_balance_to_global_route.rst``
   * - 24
     - 4f0e7c8
     - ``make signoff`` from an empty build folder with the tree-stage balance, 2 h 4 min 49 s at
       12 threads on another machine, 33.0 GB; SIGNOFF FAIL on IR drop alone (VSS 2.07%, one rail
       stub beside RB0's channel); own checks 7 of 7, global skew 59.5 ps
     - +3.1
     - 0
     - +2.1
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 19,282 cell area, die 57,318
     - ``24_make_signoff_tree_balance.rst``
   * - 25
     - b89e873
     - ``make signoff`` from an empty build folder with the row ends beside the SRAMs moved onto
       the M5 strap pairs, 2 h 5 min 2 s at 12 threads, 33.2 GB; SIGNOFF PASS (28 groups), own
       checks 7 of 7, scan 16 of 16; IR drop 1.41% / 1.44%
     - +20.0
     - 0
     - +1.0
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 19,241 cell area, die 57,318
     - ``25_make_signoff_row_ends.rst``
   * - 26
     - 9d81f8a
     - incremental ECO route on a copy of run 25's routed block with 26 forced hold buffers: two
       stops on DRT-1231 at untouched nets, then clean in 36 min of routing (full route 42 min);
       not finished or signed off
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 router markers in the third attempt
     - not measured
     - ``26_eco_incremental_route_trial.rst``
   * - 27
     - fe9d677
     - release 1.1: ``make signoff`` from an empty build folder with hold margins by clock branch
       (far branches 12 ps more for scan inputs, 8 ps for data inputs), 2 h 41 min 34 s at 12
       threads, 33.9 GB; SIGNOFF PASS (27 groups), own checks 7 of 7, scan 16 of 16; hand-off views
       and release run on the same build
     - +15.0
     - 0
     - +13.8 at SS, +10.7 at TT, +6.1 at FF (sign-off, both modes)
     - 0
     - 0 router markers; 0 sign-off DRC violations
     - 19,475 cell area, die 57,318
     - ``27_release_1_1_hold_margin.rst``
   * - 28
     - 845c6c0, 06c46e3, bee3e4e
     - release 1.2, the mended compute reset: ``make finish`` from an empty build folder at 845c6c0
       (run 27's flow) through detailed route; the ECO stage, which at 06c46e3 buffers a data net's
       far pins over the slew limit, and every stage after it again at 06c46e3; ``make signoff`` at
       bee3e4e with every stage kept, 36 min 14 s; SIGNOFF PASS (27 groups), own checks 7 of 7,
       scan 16 of 16; hand-off views and release run on the same build
     - +14.4
     - 0
     - +15.8 at SS, +13.1 at TT, +8.6 at FF (sign-off, both modes)
     - 0 at global route
     - 0 router violations; 0 sign-off DRC violations
     - 19,484 cell area, die 57,318
     - ``28_one_cycle_reset.rst``

Each record's ``layout.png`` comes from ``make picture`` (``scripts/layout_picture.tcl``) at 800 pixels
across, reduced to 640 pixels and 48 colours with ImageMagick's ``convert`` to keep it small.
