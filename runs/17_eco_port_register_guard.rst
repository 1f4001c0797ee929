Run 17: the ECO's repairs with the port-register guard (repairs only)
=====================================================================

:Commit: 30023a5 (flow/eco.tcl, flow/eco_procs.tcl); RTL frozen at e827bba
:Made by: ``make eco NUM_CORES=6`` (six threads, fixed in ``flow/eco.tcl``) on run 14's routed
          database, 10 minutes
:Stage reached: 5_4_eco.odb (repairs and incremental global route); not routed, not signed off
:Decided: the clock split now leaves the two ``clk_regs`` leaf nets alone whose buffers put five port
          registers 59 ps from the mean in run 16

``flow/eco_procs.tcl`` gained ``eco_port_registers`` (the registers that an input other than the
clocks and ``scan_en`` reaches, and those that reach an output: 348 here, against sign-off's 215
``clk`` and 129 ``lite_clk`` port registers), and ``eco_split_clock_nets`` splits a net that clocks
one of them only above 62 ps at SS. ``17/eco_session1_log.txt``::

    ECO: 348 port registers
    ECO clock slew: clknet_4_13_0_clk_regs 61.3 ps, clocks a port register, left alone
    ECO clock slew: clknet_4_7_0_clk_regs 57.1 ps, clocks a port register, left alone
    ECO clock slew: 64 buffers inserted                  (69 in run 16)
    [INFO RSZ-0046] Found 264 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 284 hold buffers.
    [INFO RSZ-0098] No setup violations found
    ECO after repair, new nets without wires
    worst slack max 13.53
    worst slack min 8.00

A first try of this round with a 16 ps hold margin found 8,599 endpoints under it after the split
(264 under 8 ps) and was stopped; the margin stays at 8 ps. The hold lost in run 16's reroute (from
+8 ps to -5.7 ps at FF) is therefore not yet provided for, beyond the guard: the worst endpoint of
run 16 sat behind one of the two nets that the guard now spares. The after-repair slack above still
times the nets that the ECO created without wires (EST-0027).

Not yet run: ``make eco-route`` (about two hours), ``make finish`` and a whole sign-off run on it.
