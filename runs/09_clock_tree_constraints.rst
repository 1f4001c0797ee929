Run 09: the SDC read again after the flow's own clock tree (exploratory)
========================================================================

:Commit: d804415 for the database (run 07 after timing repair); the hook ``flow/post_cts.tcl`` of the
         commit that adds this record, not yet named in ``flow/config.mk``
:Made by: a copy of run 07's build folder, ``3_6_place_repair_timing.odb`` copied to ``3_place.odb``,
          then ORFS ``do-4_1_cts`` with ``SKIP_CTS_REPAIR_TIMING=1``,
          ``POST_CTS_TCL=flow/post_cts.tcl`` and ``NUM_CORES=8``
:Stage reached: 4_1 clock tree, in the hold repair of the hook, when the session's work stopped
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
=============================== ==========================================

The hold misses were not analysed in this session. Their size and number point at the clock tree and
the port references rather than at single paths: the stock tree does not balance the gated branches
and the SRAM clocks the way the plan asks. Report excerpt: ``09/cts_repair_log.txt``.
