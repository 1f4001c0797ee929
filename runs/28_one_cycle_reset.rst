Run 28: release 1.2, the mended compute reset
=============================================

:Commit: 845c6c0 (reset clones registered beside the entry register; run 27's flow) for the stages
         through detailed route; 06c46e3 (the ECO stage's data-slew buffer) for the ECO stage and
         every stage after it; bee3e4e for ``make signoff``, the hand-off views and the release run.
         The stage inputs of 845c6c0 and 06c46e3 differ only in ``flow/eco.tcl``, and those of
         06c46e3 and bee3e4e not at all
:Made by: ``make finish`` at ``NUM_CORES=12`` in a clean clone of 845c6c0 with ``build`` linked to an
          empty folder, under ``/usr/bin/time -v``, stopped by the end of a session in the ECO route;
          in the next session ``make finish`` at 06c46e3 in the same clone and build folder, which
          ran the ECO stage and the stages after it again (their stamps are content hashes), then
          ``make signoff``, ``make handoff`` and ``make handoff-sdc-selftest`` at bee3e4e, and
          ``signoff run signoff/whitchurch_hdr.toml --release`` from the project's checkout on the
          same build
:Stage reached: GDS, sign-off, hand-off views
:Verdict: SIGNOFF PASS (27 groups passed), own checks 7 of 7, scan shift 16 of 16 chains
:Decided: release 1.2 is this layout

The defects
-----------

A compute reset of exactly one ``clk`` cycle left the engine half reset. ``hdr_reset_sync`` registers
``rst_n`` twice, and the input region and the output port's gate took the second register, while the
sequencer's ``reset_control`` and the clones ``reset_row``, ``reset_green``, ``reset_color`` and
``reset_output`` were registered from it, one cycle later. With one cycle of reset the entry register
was high in the reset cycle ``R`` alone and the clones in ``R + 1`` alone. In ``R + 1`` the port
showed a beat of the killed frame, or dropped it unaccepted in ``R + 2`` under back-pressure,
``s_axis_tready`` stayed low, and the input region took an advance worked out in ``R``, which fired
the assertion ``!take || head_valid`` of ``hdr_stream_in``. Resets of two cycles or more hid it,
because the clones then overlap the entry register.

The hand-off constraints set only ``SIGNOFF_MODE``. The block's SDC propagates the clocks only when
``clock_tree_built`` is set, and the sign-off tool's ``at_mean_arrival`` returns the bare ``-clock``
for an ideal clock, so read on the hand-off netlist and parasitics every port budget counted from the
ideal edge.

The fixes
---------

Each clone is now registered from ``reset_sampled``, beside the entry register, as the port's
``reset_copy`` already was (845c6c0). An assertion in ``hdr_control`` holds the five clones equal to
the entry register. Synthesis merged the entry register, which has no ``keep``, into one of the kept
clones, since both have the same input, so the engine has seven reset registers on ``clk`` instead of
eight and the entry's loads hang on that clone.

``make handoff`` writes ``set ::clock_tree_built 1`` beside ``SIGNOFF_MODE`` in each file and reads
each file on the final netlist and parasitics in an OpenSTA session of its own at SS
(``scripts/handoff_sdc_check.tcl``), failing on a clock that is not propagated. On run 28's
clock-tree netlist, without parasitics, the check passed the file as ``make handoff`` writes it and
failed release 1.1's form of it on both clocks (``28/handoff_sdc_trial.txt``):

::

    clk       propagated 1, mean arrival 285.3 ps
    lite_clk  propagated 1, mean arrival 389.1 ps
    Hand-off constraints: pass
    ...
    clk       propagated 0, mean arrival 0.0 ps
      FAIL: clk is not propagated, so its port budgets count from the ideal edge
    Hand-off constraints: FAIL (2 clocks)

Tests
-----

The bench's ``compute_reset`` run now ends with twelve frames of 128 x 8 pixels and makes resets of
exactly one and two cycles in output row 0 with ``m_axis_tready`` high, with it held low across the
reset, and just after a start of frame, each followed by a start of frame in the first cycle after
the reset and a frame checked whole (*Whitchurch-HDR verification*, section Compute reset). On the RTL
of release 1.1 the run failed at the first one-cycle reset:

::

    ERROR at cycle 7028: s_axis_tready low in R + 1, the first cycle after a 1-cycle compute reset
    ERROR at cycle 7028: m_axis_tvalid high in R + 1 of a 1-cycle compute reset, before row 0 of the next frame (tuser 0, tlast 0)
    [7029000] %Error: hdr_stream_in.sv:392: Assertion failed in whitchurch_hdr_tb.dut.u_stream_in: 'assert' failed.

On the mended RTL all twelve runs pass, and ``signoff run --only lock,design,bench,mutants,coverage``
passed at 87bfa97 (29 of 30 and 20 of 20 mutants, 896 of 912 lines, 318 of 318 branches), as did
``.ci/run`` on a clean clone of 86150fc (18 of 18 steps, 1,380 s). The ``frame_done`` patches apply
to the mended RTL with ``--fuzz=0`` and ``make frame-done-bench`` passed design, bench and mutants on
the patched copy. At ``LANES = 2`` the same sequence was run only on a scratch copy of the bench with
the parameter set, since sign-off's bench may not override parameters. On a copy made at 06c46e3
(``28/lanes2_short_reset.txt``) the run passed on the mended RTL, with all six short resets made and
8,448 output beats checked, and failed on release 1.1's RTL at the first one-cycle reset
(``s_axis_tready`` low in ``R + 1``, then the ``hdr_stream_in`` assertion).

The layout
----------

On this session's machine every stage took longer than in run 27, by 1.7 times for synthesis and 2.2
to 2.6 times for placement and the clock tree (``28/stage_times.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - run 27
     - run 28
   * - synthesis (``1_2_yosys``)
     - 2 min 24 s
     - 4 min 6 s
   * - global placement
     - 2 min 37 s
     - 6 min 27 s
   * - clock tree and its repair
     - 15 min 11 s
     - 39 min 54 s
   * - global route and its repair
     - 51 min 5 s
     - 1 h 35 min 21 s
   * - hold buffers at global route
     - 4,204
     - 4,261
   * - detailed route
     - 54 min 50 s
     - 1 h 44 min 49 s

Global route had no overflow (16.9% of the routing resource used). Its estimate after repair read
+3.85 ps of setup and +11.33 ps of hold at the 12 ps repair margin (run 27: +2.07 ps of setup). The
``clk`` flops' insertion was 433.4 ps mean at SS on the estimate (408.1 to 455.5), and
``lite_clk``'s 442.9 ps.

Detailed routing took 1 h 44 min 49 s at 34.3 GB and ended with 0 violations after its
iterations (26,365, 2,467, 1,290, then 5, 4, 4 and 0). The ECO stage (``flow/eco.tcl``) read the
routed block with extracted parasitics: setup +17.5 ps, hold -0.15 ps at SS on the scan input of
``u_color_refine.difference_2[46]`` (+0.84 ps at FF), and one slew of 440.9 ps against 320 on the
``SE`` pin of ``clone_1_u_color_refine.u_blue_filter.u_clock_gate.u_cell``, which its
``repair_design`` did not mend, because that ran on wire-load estimates (EST-0027) and found nothing
to repair (``28/eco_excerpt.txt``). In run 27 this stage found nothing to repair, so its ECO route
was a no-op. Here the ECO route had to route again, and it was running when the first session
stopped.

The slew at the clock gate
--------------------------

The pin was the one far load of a scan-enable net, ``net874``: a ``BUFx24`` at (201, 106) um drove
29 other loads (scan flops, clock gates and two buffers) within 40 um of it, and the clone of
``u_blue_filter``'s clock gate at (4, 28) um, 275 um away, behind 52 fF of wire in all. A probe on the
routed database read the net with OpenSTA (``report_net``). The slew there is the wire's, so a
stronger driver would not mend it, and the repair after ``read_spef`` does not see it. The ECO stage
now puts a ``BUFx4`` ahead of the input pins of each data net that read over the limit on the
extracted parasitics, halfway along an L-shaped path from the driver to them that misses the SRAMs
(06c46e3, *Physical flow*, ECO on the routed database). Tried on the routed database before the run,
it placed the buffer at (63.2, 106.2) um, 138 um from the driver and 137 um from the pin; the
straight line's midpoint fell on the SRAM row.

The ECO stage at 06c46e3 read the same figures before repair, inserted that buffer and 14 hold
buffers (9 in the first session's run, without the slew buffer), and
read +8.46 ps of hold on the unrouted new nets. It took 7 min 8 s. The ECO route
(``flow/eco_route.tcl``) removed 144,412 signal wires and routed the whole block again in 1 h 46 min
45 s at 32.0 GB, with 0 violations after its iterations (26,109, 2,329, 1,094, 16, 2, 2 and 0). The
clock Vt stage extracted it and read +14.38 ps of setup and +8.59 ps of hold, the ``clk`` mean at
392.5 ps over 17,908 registers and the farthest of the 217 ``clk`` port registers 18.7 ps from it,
within its 40 ps, so the database went on unchanged. The finishing steps took 4 min 30 s
(``28/stage_times.txt``).

Sign-off
--------

``make signoff`` at bee3e4e kept every stage and ran the sign-off, the own checks and the scan
shift simulation in 36 min 14 s at 9.9 GB (``28/signoff_excerpt.txt``): SIGNOFF PASS with 27 groups
passed, and lock, frozen, antenna, rebuilt, levels, faults and record not applicable (the clean
clone has no locked files beside it; the record group wrote 17 figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (release 1.1)
     - run 28
   * - setup, ``func`` SS / TT / FF (ps)
     - +15.0 / +155.0 / +217.2
     - +14.4 / +178.5 / +239.2
   * - hold, both modes, SS / TT / FF (ps)
     - +13.8 / +10.7 / +6.1
     - +15.8 / +13.1 / +8.6
   * - worst slew at SS (ps, limit 320)
     - 276.1
     - 258.1
   * - clock-pin slew at TT (ps, limit 60)
     - 43.4
     - 40.6
   * - port-register skew at SS, ``clk`` / ``lite_clk`` (ps)
     - 23.1 / 2.8
     - 18.7 / 3.8
   * - ``clk`` insertion at SS, mean (min to max), own check
     - 391 (360 to 416)
     - 393 (362 to 414)
   * - ``clk`` global skew at SS, own check (ps)
     - 56.3
     - 51.9
   * - ``lite_clk`` against ``clk`` at the crossing registers, own check (ps)
     - -0.8
     - +20.1
   * - cells at synthesis / logic cells / placed cells
     - 129,539 / 125,772 / 144,111
     - 129,206 / 125,427 / 143,923
   * - standard-cell area (um2)
     - 19,474.6
     - 19,483.7
   * - wire length (um)
     - 692,447
     - 695,485
   * - static IR drop, VDD / VSS
     - 1.43% / 1.44%
     - 1.36% / 1.45%
   * - power, workload activity, TT (mW)
     - 122.8
     - 123.4 (clock 25.4, leakage 1.6)
   * - SLVT share, own check
     - 11.0%
     - 13.2%

Equivalence proved 141 of 141 outputs, 18,027 of 18,027 registers and 1,251 of 1,251 SRAM inputs
against the synthesised netlist (with ``scan_en`` at 0). The gate-level runs passed 24 of 24 (the
twelve bench runs on the synthesised and on the final netlist, each from three seeds and all ones),
the new short resets of ``compute_reset`` among them. The bench's rate and latency read 1,056 cycles
a line and 4,294 cycles, as in run 27. The scan shift simulation passed all 16 chains (18,027 flops).
The four-state reset run found no unknown output.

The hold margin at FF that the block keeps for flat timing at the top (5 ps, architecture's clock
plan) is +8.6 ps in both modes, at ``u_row_buffer.current_rb1[5]`` from its SRAM's read register.

Hand-off and release
--------------------

``make handoff`` at bee3e4e kept every stage and wrote every view from the final database in 11 min
4 s at ``NUM_CORES=4`` (2.6 GB at most). Both constraints files read on the final netlist and SPEF
with propagated clocks (``clk`` mean arrival 392.5 ps in ``func``, 393.6 ps in ``shift``;
``lite_clk`` 420.7 ps), ``make handoff-sdc-selftest`` saw the check fail on the ``func`` file without
``clock_tree_built`` (both clocks), and the pin-order check passed its 14 rules
(``28/handoff_views.txt``). The timing views give the ``clk`` clock tree path as 266.5 to 418.3 ps
and ``lite_clk``'s as 413.1 to 429.1 ps at SS, and ``m_axis_tvalid``'s clock to output at 654.8 ps
at SS at the smallest load (run 27's views: 801.4 ps); that arc's path was not traced in either
layout.

The release run, ``signoff run signoff/whitchurch_hdr.toml --release -j 10`` on the same build from
the project's checkout with make signoff's record in ``runs/signoff.csv``, read SIGNOFF PASS with 29
groups passed (the lock compared, and the ``record`` group's 19 items passed) in 38 min 1 s at 10.6
GB (``28/release_excerpt.txt``).

``28/layout.png`` is the final database (``make picture`` with ``PICTURE_VIEW=overview`` at 700
pixels, reduced to 640 pixels and 48 colours with ImageMagick's ``convert``).

Still open
----------

Nothing in sign-off. The ``lite_clk`` registers at the clock crossing now arrive 20.1 ps after the
``clk`` registers (limit 30 ps; -0.8 ps in run 27), and the ``lite_clk`` port registers' mean 28 ps
after ``clk``'s; the cause in the tree was not traced. The ECO route still routes the whole block
again, which cost 1 h 47 min here. The stages through detailed route and those after it ran at two
commits whose stage inputs differ only in ``flow/eco.tcl``; a single ``make signoff`` from an empty
build folder at bee3e4e has not been run, and would repeat them only if each stage repeats exactly
at 12 threads.
