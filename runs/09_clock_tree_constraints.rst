Run 09: the SDC read again after the flow's own clock tree (exploratory)
========================================================================

:Commit: d804415 for the database (run 07 after timing repair); the hook ``flow/post_cts.tcl`` of the
         commit that adds this record, not yet named in ``flow/config.mk``
:Made by: a copy of run 07's build folder, ``3_6_place_repair_timing.odb`` copied to ``3_place.odb``,
          then ORFS ``do-4_1_cts`` with ``SKIP_CTS_REPAIR_TIMING=1``,
          ``POST_CTS_TCL=flow/post_cts.tcl`` and ``NUM_CORES=8``
:Stage reached: 4_1 clock tree with the hook's repair (25 minutes); the global route after it was
                stopped in pin access
:Decided: the stock clock tree with the SDC read again closes setup to about -22 ps but leaves hold
          far off; the plan's own tree (trunk, SRAM taps, port registers near the mean arrival) is needed

``flow/post_cts.tcl`` sets ``clock_tree_built``, reads the SDC again, so that port delays count from
the registers' mean clock arrival with a reference pin, and then runs the flow's timing repair (setup
at SS, hold at FF with a 10 ps margin) and detailed placement. The tree is the flow's stock tree
(71 clock nets, 134 delay buffers), with the SRAMs on the same tree as the flops.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup after the tree, before    WNS -235.7 ps, TNS -16,847.6 ps, 377 endpoints (flow's report,
repair                          propagated clocks, placement parasitics)
Setup after repair              WNS -22.1 ps, TNS -112.8 ps, 9 endpoints; 1,489 cells resized
                                (1,019 by threshold voltage), 142 buffers inserted, 7 cells cloned
Hold before repair              WNS -355.3 ps, TNS -230,868 ps, 10,471 endpoints; the worst at
                                ``u_stream_in.mode[3]``
Hold after repair               WNS -329.9 ps, TNS -118,772.6 ps after 2,480 hold buffers (+3.3%
                                area); the worst at ``u_control.frame_line_last[1]``; the flow
                                reports that it could not repair all hold checks
=============================== ==========================================

The worst hold path left after the repair (``09/hold_path_ff.txt``, FF, -250.7 ps with this script)
runs from a register-file setting on ``lite_clk`` into the sequencer on ``clk``: the stock tree gave
``lite_clk`` 84 ps of insertion delay and ``clk`` 369 ps at those registers, so every crossing
from ``lite_clk`` misses hold by about the difference. The plan's tree balances ``lite_clk`` to the
``clk`` tree at the crossing registers; the other hold misses were not analysed. Report excerpts:
``09/cts_repair_log.txt``, ``09/hold_path_ff.txt``.
