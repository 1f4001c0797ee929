Run 04: first legal placement at 1.0 GHz
========================================

:Commit: RTL of 7f8d98c; flow files as committed in 2589e35 but for three later changes named below
:Made by: ``make placed-timing NUM_CORES=6`` (flat synthesis, floorplan, global placement with scan
          stitching and checks, repair_design, detailed placement, ``scripts/placed_timing.tcl``)
:Stage reached: 3_5 detailed placement
:Decided: pack the stream pins at the middle of the north edge, move port buffers onto their pins,
          give each filter output its own flag registers, take ``m_axis_tready`` as the last select,
          buffer ``scan_en`` in repair_design

The flow of this run spread the ``s_axis`` pins over the west half of the north edge and the
``m_axis`` pins over the east half, left port buffers where global placement put them, and left
``scan_en`` under case analysis during repair_design. The RTL had one register for each flag of the
second stage's outputs and computed the advance from ``m_axis_tready`` through three gates.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Outline                         die 338.58 x 169.29 um, core 334.26 x 167.13 um
Utilisation at floorplan        53.9% (cells, scan flops and SRAMs)
Cells after repair_design       134,829 standard cells, 17,909.9 um2
Scan                            16 chains of 1,126 to 1,127 flops, 129 ``lite_clk`` flops behind
                                ``scan_lockup_15``
SLVT share                      7.7% after global placement
Setup at SS, ideal clocks       WNS -359.8 ps, TNS -17,937.6 ps, 301 failing endpoints
Hold at SS, ideal clocks        WNS +17.6 ps
Hold, flow's own report (FF)    WNS -12.6 ps (SRAM input hold, left to the clock tree)
Unbuffered ``scan_en``          18,110 loads on one net (the flow's max-slew count)
Run time                        synthesis 11 min, floorplan 2.5 min, global placement with
                                checks 12 min, repair_design 10 min, detailed placement 6 min
=============================== ==========================================

Most failing endpoints fell in three families (``04/placed_groups.txt``):

- Ports. ``m_axis_tready`` to the six advance registers and ``output_hold`` (-360 ps,
  ``04/worst_path.txt``): the pin stood in the far north-east corner, the sequencer near x = 53 um,
  and the path crossed the die twice through wire buffers after a 450 ps input budget.
  ``port_valid`` to ``m_axis_tvalid`` (-190 ps, ``04/port_path.txt``): the output buffer drove
  65.6 fF of wire to its pin, 317 ps. ``s_axis_tuser`` into the line counters of ``hdr_stream_in``
  (-122 ps): that unit sat at x = 48 um, 100 um from its pins.
- Fanout of the second stage's flags: one delay-line register selected the window columns of both
  filter outputs (-201 ps to ``window_b_1``).
- Datapath stages of 50 to 130 ps: the filter output's ``filter_low_3`` multiply, the window sums of
  the blue filter, the residual correction.

Timing repair after detailed placement (ORFS ``do-3_6_place_repair_timing``, 8 threads) was started
on this database and stopped after 25 minutes in its first iteration, with no endpoint repaired.

Layout picture (``04/layout.png``): placement density over the die, SRAMs along the south edge. Report
excerpts: ``04/placed_timing_summary.txt``, ``04/placed_groups.txt``, ``04/worst_path.txt``,
``04/port_path.txt``, ``04/scan_chains.tsv``, ``04/floorplan_outline.txt``.
