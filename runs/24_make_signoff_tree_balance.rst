Run 24: make signoff from an empty build folder with the tree-stage balance, SIGNOFF FAIL on IR drop
======================================================================================================

:Commit: 4f0e7c8 (tree-stage balance of 889e614 merged at acd06b5; RTL frozen at e827bba)
:Made by: ``make signoff`` at ``NUM_CORES=12`` in the project's checkout with ``build`` linked to an
          empty folder, under ``/usr/bin/time -v``, with ``free -m`` sampled once a minute; the
          checkout was clean and did not change during the run; nothing else ran on the machine
:Stage reached: the whole run: final database, GDS, whole sign-off run, own checks, scan shift
:Verdict: SIGNOFF FAIL, 27 groups passed, failed: ir (``drop/VSS`` 2.074% against 2%); the lock
          compared; not applicable: frozen, antenna, rebuilt, levels, faults, record. Own checks 7 of
          7 pass, the global skew among them. ``make signoff`` ended with status 1
:Decided: the balanced tree closes the own global-skew check after routing (132.3 to 59.5 ps) at the
          cost of 6.4 mW of clock power, which pushes one supply rail stub over the IR-drop limit

The run started at 11:21:03 and ended at 13:25:52: 2 h 4 min 49 s (``Elapsed (wall clock)``), with at
most 33.0 GB in one process (``Maximum resident set size`` 33,038,024 kB, the router) and at most
32.8 GB in use on the machine. This run was made on another machine than runs 20 and 22 (Debian 13, 15 cores, 48 GB); detailed routing took 47 min against run 20's 1 h 38 min
on the same stage, so the stage times below are not comparable with earlier runs stage by stage.

.. list-table:: Stage times (``24/stage_times.txt``)
   :header-rows: 1

   * - stage
     - run 24
   * - synthesis and floorplan
     - 3:28 (the steps' logs)
   * - global placement, resize and detailed placement, repair
     - 3:51 (with the IO steps), 5:40, 1:07, 1:03
   * - tree (with the balance)
     - 17:28
   * - global route
     - 23:37
   * - detailed route (router passes 0 and 1)
     - 47:00 (the router 42:37)
   * - ECO, ECO route, clock-vt
     - 2:11, 0:01, 2:12 (log times)
   * - finishing
     - about 2 min
   * - sign-off run with own checks and scan shift
     - 14:57 (``signoff run`` 887 s for its last group)

Result
------

The ECO found nothing to repair on the extracted route (setup +3.1 ps, hold +2.1 ps, no slew, load or
fanout violation, clock pins at most 43.8 ps), and the clock-vt stage left the block unchanged (port
registers 25.8 ps from the mean of all ``clk`` registers, within its 40 ps).

.. list-table:: Sign-off and own figures, run 22 (4f0e7c8's predecessor flow, 74db09a) and run 24
   :header-rows: 1

   * - figure
     - run 22
     - run 24
   * - setup WNS, ``func`` SS / TT / FF
     - +0.8 / +139.3 / +211.2 ps
     - +3.1 / +139.7 / +207.0 ps
   * - setup WNS, ``shift`` SS / TT / FF
     - +4,422 / +4,586 / +4,661 ps
     - +4,409 / +4,576 / +4,657 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, both modes, SS / TT / FF
     - +6.7 / +4.0 / +3.4 ps
     - +7.5 / +5.9 / +2.1 ps
   * - ``clk`` port skew SS / TT / FF (limit 50 ps)
     - 37.2 / 29.1 / 25.7 ps
     - 25.8 / 21.3 / 18.9 ps
   * - ``lite_clk`` port skew SS / TT / FF (limit 100 ps)
     - 4.4 / 3.7 / 3.4 ps
     - 4.5 / 3.8 / 3.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 40.2 ps
     - 40.2 ps, no pin over
   * - ``clk`` insertion at SS, mean (min to max), own check
     - 381 ps (338 to 470)
     - 395 ps (362 to 421)
   * - ``clk`` global skew at SS, own check (80 ps)
     - 132.3 ps, fails
     - 59.5 ps, passes
   * - ``lite_clk`` insertion, skew; minus ``clk`` at the crossing registers (30 ps)
     - 397 ps, 8.1 ps; -0.5 ps
     - 422 ps, 8.1 ps; +8.3 ps
   * - IR drop VDD / VSS (limit 2%)
     - 1.82% at most
     - 1.83% / **2.07%** (14.5 mV), fails
   * - power, workload, ``func``, TT
     - 116.6 mW (leakage 1.44, clock 19.0)
     - 122.8 mW (leakage 1.53, clock 25.4)
   * - cells, cell area, utilisation (own), SLVT
     - 141,647, 19,268 um2, 0.571, 9.1%
     - 141,451 cells counted by the own check, 19,282 um2, 0.571, 11.3%
   * - wire length
     - 691,677 um
     - 690,464 um
   * - DRC, LVS, routing
     - 0, clean, clean
     - 0, clean, clean
   * - gate-level runs, equivalence, mutants, coverage
     - all pass
     - all pass
   * - scan shift
     - 16 of 16 chains, 18,027 flops
     - 16 of 16 chains, 18,027 flops

``--record`` wrote the figures to ``runs/signoff.csv`` (cell area, hold and setup slack, power and wire
length changed).

The IR-drop miss
----------------

``24/ir_excerpt.txt`` holds the item, the worst points and a map of the drop. The miss is one spot: the
seven points over 13.5 mV lie on one row between x 65.6 and 67.0 um, at the east end of the west logic
area's rows beside RB0's channel; everywhere else the drop is at most 11.3 mV (1.6%). Those rows end at
x 67.014 um, 6 um short of RB0 (``MACRO_ROWS_HALO_X``), and the M5 strap pair at x 67.20 / 67.39 um lies
just past their ends, so the follow-pin rails there get no M2 to M5 via at that pair: their last 5.2 um
is fed from the pair at x 61.80 / 61.99 um alone. At that tip stand the two level-2 buffers of
``u_green_refine``'s gated clock, a balance delay buffer and a hold buffer. The same point was the worst
in runs 14 and 16 (1.44%), rose with the sparser M1 to M2 cuts (1.82%, runs 21 and 22) and now with the
SLVT tree and its 1,067 delay buffers (clock power 19.0 to 25.4 mW) to 2.07%.

The fix lies in the floorplan, not in the tree: the rows beside RB0's channel must reach past the strap
pair (a row end at or beyond x 67.6 um, 0.6 um into the 6 um keep-out) or the pair must fall inside the
rows, so that each rail stub is fed from both ends; every other row end beside an SRAM should be held to
the same rule. It changes the floorplan and so every later stage, and was not run here.

``24/layout.png`` is the final database (``make picture`` at 700 pixels, density view, reduced to 640
pixels and 48 colours with ImageMagick's ``convert``).

Still open
----------

IR drop (2.07% against 2%, the one sign-off miss), clock insertion (395 ps against the aim of about
300 ps), and the ECO's incremental route (the ECO found nothing to repair, as in runs 20 and 22).
