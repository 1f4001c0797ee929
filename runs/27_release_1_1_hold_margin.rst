Run 27: release 1.1, make signoff from an empty build folder with hold margins by clock branch, SIGNOFF PASS
=============================================================================================================

:Commit: fe9d677 (hold margin by clock branch in ``flow/pre_grt.tcl`` and ``flow/route.mk``; run 25's
         flow otherwise; RTL frozen at e827bba)
:Made by: ``make signoff`` at ``NUM_CORES=12`` in a clean clone of fe9d677 with ``build`` linked to an
          empty folder, under ``/usr/bin/time -v``, with ``free -m`` sampled once a minute. Beside it
          ran the ECO's patched-copy bench and mutants, two stopped global-route trials of other margins
          (before 02:00 only) and, from 02:52 to 03:02, ``.ci/run`` on a clean clone. Then, on the same
          build from the project's checkout at a050681 (whose stage inputs equal fe9d677's, so make kept
          every stage): ``make handoff`` and ``signoff run signoff/whitchurch_hdr.toml --release``
:Stage reached: the whole run, the hand-off views and the release run
:Verdict: SIGNOFF PASS, 27 groups passed; the lock reads N/A in the clone, whose folder has no locked
          files beside it, and PASS in the release run from the checkout. Own checks 7 of 7, scan
          shift 16 of 16 chains, ``make signoff`` status 0. Release run: SIGNOFF PASS, 29 groups
:Decided: release 1.1 is this build. Hold at FF is +6.1 ps in both modes, over the 5 ps that the
          block keeps for flat timing at the top

The run started at 01:50:25 and ended at 04:32: 2 h 41 min 34 s (``Elapsed (wall clock)``), with at
most 33.9 GB in one process (``Maximum resident set size`` 33,850,888 kB, the router) and at most
33.5 GB in use on the machine. Against run 25, global route took 51 min 5 s instead of 23 min 44 s,
because its repair inserted 4,204 hold buffers against 1,000, and detailed routing 54 min 50 s
instead of 46 min 13 s (``27/stage_times.txt``).

The change
----------

Run 25 kept only +1.0 ps of hold at FF, on a scan path into RB0's read-data register, which had
read +11.75 ps at the 12 ps margin of the repair at global route. ``scripts/hold_shift.tcl`` now tags
each endpoint under 50 ps by where the launch and capture clocks of its worst hold path part in the
tree, and on run 25 the loss from the global-route estimate to the extracted route at FF beyond 6.5 ps
lay only on far branches, where the clocks part seven or more nets above the registers
(``scripts/hold_shift_table.py``; the table is in the *Floorplan* guide, "Hold margin"). Scan inputs
there lost up to 17.0 ps and data inputs up to 13.4 ps; all other classes at most 6.5 ps.

``flow/pre_grt.tcl`` therefore gives 12 ps more hold uncertainty to each register whose scan input is
reached over a far branch, and 8 ps more to each register whose data input is reached over one with
under 20 ps of hold on placement estimates (2,371 registers: 1,467 and 904). Two wider classes were
tried first at global route on run 25's tree and stopped, because the repair faced 15,080 and 10,111
endpoints under the margin and works through about 80 a minute:

.. list-table:: Classes tried at global route, run 25's tree
   :header-rows: 1

   * - class given more uncertainty
     - registers
     - endpoints under the margin
     - outcome
   * - none (run 25)
     - 0
     - 985
     - 1,000 hold buffers, repair 14.6 min in all
   * - every hold path between two leaf nets, 12 ps
     - 10,864
     - 15,080
     - stopped after 12 min of hold repair and about 3,800 buffers
   * - scan inputs between leaf nets 12 ps, data inputs under 25 ps 8 ps
     - 8,000
     - 10,111
     - stopped after about 8 min of hold repair
   * - far branches (this run)
     - 2,371
     - 3,560
     - 4,204 hold buffers, repair 41.9 min; setup +2.07 ps and hold +4.24 ps on the stage's
       own estimate with the extra uncertainty, no overflow

Result
------

The ECO found nothing to repair on the extracted route (setup +15.0 ps, hold +6.1 ps, no slew, load or
fanout violation, clock pins at most 43.7 ps, 51.5 ps on nets that clock a port register), and the
clock-vt stage left the block unchanged (port registers at most 23.1 ps from the mean, within its
40 ps). ``27/signoff_excerpt.txt`` holds the group lines and the own checks.

.. list-table:: Sign-off and own figures, run 25 (b89e873) and run 27 (fe9d677)
   :header-rows: 1

   * - figure
     - run 25
     - run 27
   * - verdict
     - SIGNOFF PASS, 28 groups
     - SIGNOFF PASS, 27 groups (lock N/A in the clone; PASS in the release run)
   * - setup WNS, ``func`` SS / TT / FF
     - +20.0 / +153.5 / +215.0 ps
     - +15.0 / +155.0 / +217.2 ps (TT: ``s_axis_tuser[0]`` to a clock-gate enable; FF: the
       ``m_axis_tvalid`` output)
   * - setup WNS, ``shift`` SS / TT / FF
     - +4,410 / +4,577 / +4,670 ps
     - +4,411 / +4,578 / +4,671 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, both modes, SS / TT / FF
     - +12.3 / +4.4 / +1.0 ps
     - +13.8 / +10.7 / **+6.1 ps** (FF: ``u_color_refine.u_sram_c0.read_data[13]`` to
       ``u_sram_c2.read_data[16]/SI``)
   * - ``clk`` port skew SS / TT / FF (limit 50 ps)
     - 22.7 / 18.1 / 16.3 ps
     - 23.1 / 18.4 / 16.6 ps
   * - ``lite_clk`` port skew SS / TT / FF (limit 100 ps)
     - 2.9 / 2.4 / 2.2 ps
     - 2.8 / 2.4 / 2.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 43.8 ps
     - 43.4 ps, no pin over
   * - slew, worst (limit 320 ps)
     - 274.3 ps at SS
     - 276.1 ps at SS
   * - ``clk`` insertion at SS, mean (min to max), own check (450 ps)
     - 390 ps (358 to 414)
     - 391 ps (360 to 416)
   * - ``clk`` global skew at SS, own check (80 ps)
     - 56.2 ps
     - 56.3 ps
   * - ``lite_clk`` insertion, skew; minus ``clk`` at the crossing registers (30 ps)
     - 398 ps, 5.5 ps; -0.6 ps
     - 399 ps, 5.2 ps; -0.8 ps
   * - IR drop VDD / VSS (limit 2%)
     - 1.41% / 1.44%
     - 1.43% (10.0 mV) / 1.44% (10.1 mV)
   * - power, workload, ``func``, TT
     - 122.5 mW (leakage 1.53, clock 25.1)
     - 122.8 mW (leakage 1.53, clock 25.1)
   * - placed cells, cell area, utilisation, SLVT
     - 140,907, 19,241 um2, 0.571, 11.3%
     - 144,111, 19,475 um2, 0.575, 11.0%
   * - wire length, vias
     - 689,257 um, 1,230,322
     - 692,447 um, 1,247,197
   * - DRC, LVS, routing
     - 0, clean, clean
     - 0, clean, clean (0 router markers after the route stage)
   * - equivalence, gate-level runs, mutants, coverage
     - all pass
     - all pass (18,028 registers and 1,251 SRAM inputs proved; 24 of 24 gate-level runs; 29 of 30
       and 20 of 20 mutants; 98.2% of lines, 100% of branches)
   * - scan shift
     - 16 of 16 chains, 18,027 flops
     - 16 of 16 chains, 18,027 flops, 91 s

``--record`` wrote the figures to ``runs/signoff.csv`` (cell area, hold and setup slack, power and wire
length changed). Setup at SS lost 5 ps to the hold buffers, and the hold buffers cost 1.2% of cell
area.

Hold loss in this run
---------------------

``27/hold_shift_FF.txt`` is the same table for run 27 at FF. The classes kept their losses: far data
inputs up to 13.9 ps, far scan inputs up to 10.9 ps, every other class at most 6.3 ps. The two
thinnest endpoints are far scan inputs (SRAM read-data registers of C0 to C2 and G1 to RB1) that
read only 14.0 and 17.1 ps at global route, not the 24 ps of their class: the class is taken on
placement estimates, before global route, and an endpoint whose worst hold path there started
elsewhere, or that lay over 50 ps there, is not classed. A class taken after global route would need
a step between the router and the flow's repair, which the stock global-route script does not offer.
This is left as it is, with 6.1 ps at FF.

Hand-off views and release run
------------------------------

``make handoff`` wrote every view from the final database in 3 min 56 s (2.6 GB at most), and the
pin-order check passed its 14 rules (``27/handoff_views.txt`` lists each file with its size). The
release run, ``signoff run signoff/whitchurch_hdr.toml --release -j 10`` on the same build from the
project's checkout, read SIGNOFF PASS with 29 groups passed (the lock compared, and the ``record``
group found every figure within 2% of ``runs/signoff.csv``) in 17 min 33 s at 11.3 GB
(``27/release_excerpt.txt``).

``27/layout.png`` is the final database (``make picture`` with ``PICTURE_VIEW=overview`` at 700
pixels, reduced to 640 pixels and 48 colours with ImageMagick's ``convert``): standard cells in grey,
the nine SRAMs along the south edge, and the M6 (horizontal) and M7 (vertical) signal wires.

Still open
----------

Nothing in sign-off. The ECO route still costs about one route stage (run 26).
