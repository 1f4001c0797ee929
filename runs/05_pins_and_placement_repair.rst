Run 05: packed stream pins, port buffers on their pins, and timing repair after placement
=========================================================================================

:Commit: 430be24 (RTL and flow); the timing repair after detailed placement was started by hand
         with the command below, which commit d804415 made the Makefile's ``repair-place``
:Made by: ``make placed-timing NUM_CORES=8``, then ORFS ``do-3_place do-3_place.sdc
          do-3_6_place_repair_timing`` with ``NUM_CORES=4``, then ``scripts/placed_timing.tcl`` on
          ``3_6_place_repair_timing.odb``
:Stage reached: 3_6 timing repair after detailed placement
:Decided: add the repair to the flow; make the ``m_axis_tready`` select a kit cell; move the input
          pins over the row buffer; give the output port its own reset register

Changes against run 04: both stream pin groups packed at the middle of the north edge, port buffers
moved onto their pins, ``scan_en`` buffered by repair_design (its 18,000 loads now hang from a buffer
tree; the flow's max-slew count fell from 18,110 to 0), a registered copy of the second stage's row
and column flags for each filter output, and ``m_axis_tready`` taken as the last select of the advance
in the RTL.

=============================== ========================= =========================
Figure                          after detailed placement  after timing repair
=============================== ========================= =========================
Setup at SS, ideal clocks       WNS -347.8 ps,            WNS -26.1 ps,
                                TNS -9,434.8 ps           TNS -55.2 ps
Failing endpoints               148 (37 groups)           4 (4 groups)
Hold at SS, ideal clocks        WNS +17.4 ps              WNS +17.4 ps
Hold at FF, the flow's report   WNS -12.7 ps (SRAM        +0.023 ps after 564 hold
                                inputs)                   buffers
Standard cells                  136,060, 18,261.6 um2     +0.2% area
=============================== ========================= =========================

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Utilisation (cells and SRAMs)   55.3% after detailed placement
Scan                            16 chains of 1,126 to 1,127 flops
SLVT share                      10.6% after global placement
Run time                        synthesis 9 min, floorplan 4 min, global placement with checks
                                9 min, repair_design 15 min, detailed placement 6 min, timing
                                repair 6.5 min (all with the flow's metric reports)
=============================== ==========================================

Timing repair resized 141 cells (80 of them by threshold voltage), removed 12 buffers, inserted 11 and
swapped pins on 7 (``05/repair_log.txt``). An earlier attempt of the same step on run 04 stopped in its
first iteration after 25 minutes; the difference is the unbuffered ``scan_en`` net of run 04.

Before repair, the worst paths were the same port families as in run 04, but shorter
(``05/placed_groups.txt``). Synthesis had merged the ``m_axis_tready`` select into the sequencer's
logic, which stayed about 170 um west of both the pin and the advance registers
(``05/worst_path.txt``). The stream input's logic also stayed at x = 64 um, over the row buffer, 100 um
from its pins at the middle of the edge (``05/input_path.txt``). After repair the two worst endpoints
are still ``m_axis_tready`` into ``advance_color`` and ``advance_output``, at -26.1 and -25.1 ps
(``05/repaired_groups.txt``).

Layout picture (``05/layout.png``): placement density after timing repair; the stream pins at the
middle of the north edge.
