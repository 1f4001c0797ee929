Run 28: the mended compute reset, make finish from an empty build folder, stopped in the ECO route
==================================================================================================

:Commit: 845c6c0 (reset clones registered beside the entry register; run 27's flow unchanged)
:Made by: ``make finish`` at ``NUM_CORES=12`` in a clean clone of 845c6c0 with ``build`` linked to an
          empty folder, under ``/usr/bin/time -v``, with ``free -m`` sampled once a minute. Beside it
          ran the testbench work on the short resets, the ECO's patched-copy bench, and from 19:30 to
          19:53 ``.ci/run`` on a clean clone of 86150fc
:Stage reached: detailed route and the ECO stage finished; the ECO route was running when the
                session stopped
:Verdict: none. No sign-off run has been made on this layout
:Decided: nothing yet. The RTL mend and the hand-off constraints are checked without a layout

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
to repair (``28/eco_excerpt.txt``). Its hold repair inserted 9 buffers and read +8.46 ps on the
unrouted new nets. In run 27 this stage found nothing to repair, so its ECO route was a no-op. Here
the ECO route has to route again, which ``flow/eco_route.tcl`` does for the whole block from the
ECO's guides, and it was running when the session stopped.

Not done: the ECO route and the stages after it, the whole sign-off run with the own checks and
the scan shift simulation, the hand-off views and their check on a final netlist, and the release
run. The build folder keeps every finished stage under a content hash, so a later run at the same
inputs starts at the first unfinished stage.
