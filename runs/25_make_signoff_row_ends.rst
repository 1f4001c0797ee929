Run 25: make signoff from an empty build folder with the row ends on the strap pairs, SIGNOFF PASS
=================================================================================================

:Commit: b89e873 (flow/tapcell.tcl; run 24's flow otherwise, 4f0e7c8; RTL frozen at e827bba). The
         commit after it, 7a55978, changes only the floorplan check and the floorplan guide, which
         ``make signoff`` does not read
:Made by: ``make signoff`` at ``NUM_CORES=12`` in the project's checkout with ``build`` linked to an
          empty folder, under ``/usr/bin/time -v``, with ``free -m`` sampled once a minute; beside it
          ran only a few OpenROAD sessions of one thread of a few minutes each (the floorplan check, its
          self-test and a read of the placed database at about 17:10 to 17:20; a read of the routed
          database at about 18:55)
:Stage reached: the whole run: final database, GDS, whole sign-off run, own checks, scan shift
:Verdict: SIGNOFF PASS, 28 groups passed, the lock compared; not applicable: frozen, antenna,
          rebuilt, levels, faults, record. Own checks 7 of 7 pass; scan shift 16 of 16 chains.
          ``make signoff`` ended with status 0
:Decided: moving the row ends beside the SRAMs onto the M5 strap pairs removes run 24's IR-drop miss
          (VSS 2.07% to 1.44%); every other figure stays within a few picoseconds of run 24's

The run started at 16:54:23 and ended at 18:59:25: 2 h 5 min 2 s (``Elapsed (wall clock)``), with at
most 33.2 GB in one process (``Maximum resident set size`` 33,180,796 kB, the router) and at most
32.7 GB in use on the machine. It ran on the same kind of machine as run 24 (Debian 13, 15 cores,
48 GB), a fresh one with an empty ``/var/cache``.

.. list-table:: Stage times (``25/stage_times.txt``)
   :header-rows: 1

   * - stage
     - run 24
     - run 25
   * - synthesis and floorplan
     - 3:28
     - 3:19 (the steps' logs)
   * - global placement, resize and detailed placement, repair
     - 3:51, 5:40, 1:07, 1:03
     - 3:09 (with the IO steps), 4:38, 1:06, 0:54
   * - tree (with the balance)
     - 17:28
     - 17:21
   * - global route
     - 23:37
     - 23:44
   * - detailed route
     - 47:00
     - 46:13 (seven router passes, 24,885 markers after the first, 0 after the last)
   * - ECO, ECO route, clock-vt
     - 2:11, 0:01, 2:12
     - 2:23, 0:01, 2:28 (log times)
   * - finishing
     - about 2 min
     - about 2 min 30 s
   * - sign-off run with own checks and scan shift
     - 14:57
     - about 16:50 (``signoff run`` 1,001 s for its last group)

The change
----------

Run 24 missed IR drop at one spot (``24/ir_excerpt.txt``): the rows west of RB0's channel ended at
x 67.014 um, 6 um short of RB0, and the M5 strap pair at x 67.20 / 67.39 um lay just past their ends, so
the last 5.2 um of their follow-pin rails was fed from the pair at 61.80 / 61.99 um alone.
``flow/tapcell.tcl`` (the flow's ``TAPCELL_TCL``) now cuts the rows as the platform's tap step does,
moves each row end beside an SRAM to the nearest position at which the row covers a whole strap pair and
one more site, no closer than 4 um to the SRAM (``MACRO_ROWS_MIN_HALO_X``), and then places the end caps
and taps. On this floorplan 640 row ends moved: west of RB0 from x 67.014 to 67.608 um (5.45 um from
RB0), east of C3 from 277.830 to 277.722 um. The same 1,878 end caps and 2,598 taps were placed. A
floorplan built in a scratch folder before the run showed the M2 to M3 cuts of both straps at the
moved west ends (x 67.21 and 67.40 um), where there were none before.

The floorplan check's new ``row_ends`` test (``scripts/check_floorplan.py``, commit 7a55978) passed on
this run's placed database (640 row ends, the farthest rail end 0.348 um from its cut), and its
self-test, which cuts the rows west of RB0 back to 6 um, saw it fail.

Result
------

The ECO found nothing to repair on the extracted route (setup +20.0 ps, hold +1.0 ps, no slew, load or
fanout violation, clock pins at most 44.7 ps, 51.8 ps on nets that clock a port register), and the
clock-vt stage left the block unchanged (port registers 22.7 ps from the mean, within its 40 ps).

.. list-table:: Sign-off and own figures, run 24 (4f0e7c8) and run 25 (b89e873)
   :header-rows: 1

   * - figure
     - run 24
     - run 25
   * - verdict
     - SIGNOFF FAIL (ir)
     - SIGNOFF PASS, 28 groups
   * - setup WNS, ``func`` SS / TT / FF
     - +3.1 / +139.7 / +207.0 ps
     - +20.0 / +153.5 / +215.0 ps (output setup at TT and FF; +155.9 / +222.0 to registers)
   * - setup WNS, ``shift`` SS / TT / FF
     - +4,409 / +4,576 / +4,657 ps
     - +4,410 / +4,577 / +4,670 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, both modes, SS / TT / FF
     - +7.5 / +5.9 / +2.1 ps
     - +12.3 / +4.4 / +1.0 ps (one scan path at all three:
       ``u_green_refine.u_sram_g1.read_data[13]`` to ``u_row_buffer.u_sram_rb0.read_data[62]/SI``)
   * - ``clk`` port skew SS / TT / FF (limit 50 ps)
     - 25.8 / 21.3 / 18.9 ps
     - 22.7 / 18.1 / 16.3 ps
   * - ``lite_clk`` port skew SS / TT / FF (limit 100 ps)
     - 4.5 / 3.8 / 3.5 ps
     - 2.9 / 2.4 / 2.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 40.2 ps, no pin over
     - 43.8 ps, no pin over
   * - ``clk`` insertion at SS, mean (min to max), own check
     - 395 ps (362 to 421)
     - 390 ps (358 to 414)
   * - ``clk`` global skew at SS, own check (80 ps)
     - 59.5 ps
     - 56.2 ps
   * - ``lite_clk`` insertion, skew; minus ``clk`` at the crossing registers (30 ps)
     - 422 ps, 8.1 ps; +8.3 ps
     - 398 ps, 5.5 ps; -0.6 ps
   * - IR drop VDD / VSS (limit 2%)
     - 1.83% / **2.07%** (14.5 mV), fails
     - 1.41% (9.9 mV) / 1.44% (10.1 mV)
   * - VSS drop west of RB0's channel (x 60 to 68, y 70 to 80 um)
     - 14.5 mV
     - 7.9 mV
   * - power, workload, ``func``, TT
     - 122.8 mW (leakage 1.53, clock 25.4)
     - 122.5 mW (leakage 1.53, clock 25.1)
   * - cells counted by the own check, cell area, utilisation, SLVT
     - 141,451, 19,282 um2, 0.571, 11.3%
     - 140,907, 19,241 um2, 0.571, 11.3%
   * - wire length, vias
     - 690,464 um
     - 689,257 um, 1,230,322
   * - DRC, LVS, routing
     - 0, clean, clean
     - 0, clean, clean (0 router markers)
   * - gate-level runs, equivalence, mutants, coverage
     - all pass
     - all pass
   * - scan shift
     - 16 of 16 chains, 18,027 flops
     - 16 of 16 chains, 18,027 flops

``--record`` wrote the figures to ``runs/signoff.csv`` (cell area, hold and setup slack, power, IR drop
and wire length changed). ``25/signoff_excerpt.txt`` holds the group lines, the own checks and the
time; ``25/ir_excerpt.txt`` the drop items, the worst points and a map of the VSS drop in 20 um tiles.
The worst drop is now inside the logic above the SRAM row (x 215 to 233 um, y 96 to 112 um, clock
buffers of ``u_color_refine``), in the middle of the grid, not at a row end.

Hold at FF keeps only +1.0 ps, on a scan path into RB0's read-data register from G1's read data; the
flow's hold repair at global route read +11.75 ps on its estimates at its 12 ps margin. That margin
covered this path's loss to the extracted route with 1 ps to spare, and is the thinnest of the runs
made from scratch (run 22 +3.4, run 24 +2.1 ps).

``25/layout.png`` is the final database (``make picture`` at 700 pixels, density view, reduced to 640
pixels and 48 colours with ImageMagick's ``convert``).

Still open
----------

Clock insertion (390 ps against the aim of about 300 ps) and the ECO's incremental route (the ECO found
nothing to repair, as in runs 20, 22 and 24).
