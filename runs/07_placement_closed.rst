Run 07: placed timing within 5% of the period
=============================================

:Commit: d804415 (RTL and flow); the SDC of that commit leaves the clocks without a driving cell,
         which 8d898ba restores without any other change (it does not touch timing inside the
         block)
:Made by: ``make placed-timing NUM_CORES=8`` from an empty build folder: synthesis, floorplan, global
          placement with port buffers, scan stitching and checks, repair_design, detailed placement,
          timing repair (``repair-place``), and ``scripts/placed_timing.tcl`` before and after the
          repair
:Stage reached: 3_6 timing repair after placement
:Decided: the placed design meets the trial target; the flow goes on from this placement

Changes against run 05: the ``m_axis_tready`` select as one AO21 kit cell in front of each advance
register (``hdr_late_select``), the output port's own copy of the entry reset, the input pins over the
west quarter of the north edge, timing repair after placement in the Makefile, and no per-stage metric
reports.

=============================== ========================= =========================
Figure                          after detailed placement  after timing repair
=============================== ========================= =========================
Setup at SS, ideal clocks       WNS -106.7 ps,            WNS -3.1 ps,
                                TNS -4,140.5 ps           TNS -9.7 ps
Failing endpoints               116 (26 groups)           6 (5 groups)
Hold at SS, ideal clocks        WNS +18.7 ps              WNS +18.7 ps
Hold at FF, the flow's repair   WNS -12.4 ps (SRAM        +0.003 ps after 549 hold
                                inputs)                   buffers
=============================== ========================= =========================

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Cells at synthesis              129,539 (125,772 logic cells, 18,027 registers), ``signoff --only
                                size`` on ``1_2_yosys.v``
Outline                         die 338.58 x 169.29 um, core 334.26 x 167.13 um (619 rows)
Utilisation at floorplan        53.8% (16,123.6 um2 of cells, 1,314.2 um2 for scan, SRAMs)
After timing repair             131,220 logic cells, 18,097.9 um2; 55.0% of the core with the SRAMs
SLVT share                      9.2% of logic cells after timing repair
Scan                            16 chains of 1,126 to 1,127 flops; 129 ``lite_clk`` flops end chain
                                15 behind ``scan_lockup_15``
Run time                        synthesis 4 min, floorplan 2 min, global placement with checks
                                6.5 min, repair_design 12 min, detailed placement 2 min, timing
                                repair 2 min, timing reports 3 min (8 threads, with a CI run
                                beside it)
=============================== ==========================================

Before repair the ``m_axis_tready`` paths no longer appear; the worst groups are the filter output's
``filter_low_3`` multiply (-106.7 ps) and ``s_axis_tuser`` into the stream input's counters (-78 ps,
from -170 ps in run 05), ``05/placed_groups.txt`` against ``07/placed_groups.txt``. Timing repair
resized 69 cells (47 by threshold voltage), removed 4 buffers and inserted 1 (``07/repair_log.txt``).
The six endpoints left are in the filter outputs' multiplies and one window sum, all within 3.1 ps
(``07/repaired_groups.txt``, worst path in ``07/worst_path.txt``).

No path from the RATIO or EPSILON registers, nor from the stage enables, is among the failing
endpoints before or after repair. Each region keeps its own copy of RATIO and EPSILON, loaded at the
start-of-frame token, and the advance enable stays cloned once per region (six registers), each now fed
by its own late-select cell; no further clones were needed.

``signoff run --early`` on this run's ``3_3_place_gp.odb`` with the SDC of 8d898ba: lock, placement
(taps), exceptions, constrained and sdc (21 of 21) pass.

Layout picture (``07/layout.png``): placement density after timing repair; the input pins over the west
quarter and the output pins east of the middle of the north edge.
