Run 08: first global route, after the flow's own clock tree (exploratory)
=========================================================================

:Commit: d804415, the database of run 07 after timing repair (``3_6_place_repair_timing.odb``)
:Made by: a copy of run 07's build folder, ``3_6_place_repair_timing.odb`` copied to ``3_place.odb``,
          then ORFS ``do-4_1_cts do-4_cts do-5_1_grt`` with ``SKIP_CTS_REPAIR_TIMING=1`` and
          ``NUM_CORES=4``
:Stage reached: 5_1 global route; stopped in the timing repair that follows it
:Decided: the floorplan routes globally with no overflow on M2 to M7; the clock tree and its
          constraints still have to be designed before any timing after the tree means anything

This run used the flow's stock clock tree (71 clock nets, 134 delay buffers), not the plan's trunk and
SRAM taps, and the SDC was not read again with ``clock_tree_built`` after the tree. Port delays
therefore still count from an ideal clock while the registers see the tree's insertion delay, and the
timing repair after global routing started from a setup WNS of -311 ps on ``s_axis_tready``. That
figure judges the missing constraint step, not the design; the repair was stopped and no timing from
this run is recorded.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Global-route overflow           0 on every layer (M2 to M7)
Routing use                     16.7% of the derated tracks; M2 31.2%, M3 30.9%, M4 13.9%,
                                M5 8.5%, M6 7.2%, M7 1.1%
Wire length                     881,398 um over 134,171 nets
Run time                        clock tree 2 min; pin access 23 min; global route 1.3 min
=============================== ==========================================

Report excerpt: ``08/congestion.txt``.
