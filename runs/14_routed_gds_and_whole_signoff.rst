Run 14: detailed routing to the GDS, a whole sign-off run, and an ECO on the routed database
============================================================================================

:Commit: 39ef196 for the route and the first whole run (flow unchanged since run 13's a8a52e9 up to
         global route); 47452f7 adds the ECO stage; RTL frozen at e827bba
:Made by: ``make finish NUM_CORES=12`` from run 13's global route (the stamps kept every earlier stage),
          ``make signoff NUM_CORES=10``, then ``make eco`` (six threads, fixed in ``flow/eco.tcl``),
          ``make finish`` and ``make signoff`` again, on one machine
:Stage reached: GDS, whole sign-off run, hand-off views not written (see the end)
:Decided: the block routes clean in under two hours; what sign-off still finds is listed below and
          in ``signoff/pending``

Detailed routing
----------------

The router finished in 1 h 50 min at 12 threads (pin access 8 minutes, then five iterations), with
no marker left and no antenna violation (``14/route_log.txt``)::

    [INFO DRT-0199]   Number of violations = 25980.     (iteration 0, 29 min)
    [INFO DRT-0199]   Number of violations = 2307.      (iteration 1, 44 min, peak 44.5 GB)
    [INFO DRT-0199]   Number of violations = 1100.      (iteration 2, 18 min)
    [INFO DRT-0199]   Number of violations = 18.        (iteration 3, 7 min)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 4, 1 min)
    Total wire length = 697810 um.
    Total number of vias = 1270953.

The finishing steps (fill cells, final database, extraction, netlist, GDS merge) took 6 minutes.
``14/layout.png`` is the placement density of the routed database, fill cells included (hence the
SRAM columns read as full).

Whole sign-off run on the routed GDS, before the ECO
----------------------------------------------------

``make signoff NUM_CORES=10`` on commit 39ef196's layout (``14/signoff_whole.txt``, items in
``14/signoff_items.txt``). Every check that failed only because its row in ``signoff/pending`` was
stale ("nothing fails under the pending row") passed its own items: gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions.

============================== ============================================================== =========
Item                           Figure                                                         Verdict
============================== ============================================================== =========
setup, func, SS / TT / FF      +13.5 / +136.2 / +205.4 ps (worst of setup and output setup)   pass
hold, func, SS / TT / FF       -0.7 / +1.3 / +0.04 ps; one scan-input endpoint at SS          miss
setup, shift, SS / TT / FF     +4,409 / +4,577 / +4,670 ps                                    pass
hold, shift, SS / TT / FF      -0.7 / +1.3 / +0.04 ps (same endpoint)                         miss
clock-pin slew at TT           197.3 ps against 60; 113 of 18,028 pins                        miss
port-register skew, clk, SS    50.8 ps against 50; 1 of 215 (a scan-out register)             miss
port-register skew, TT / FF    37.0 / 29.5 ps (clk), 3.8 / 3.4 ps (lite_clk)                  pass
slew, SS / FF                  5 and 6 pins over 320 ps, worst 348 ps                         miss
capacitance                    none over                                                      pass
DRC (sign-off deck)            0 violations, 258 rules                                        pass
LVS                            no open, no short, every port labelled                         pass
IR drop, VDD / VSS             1.42% / 1.44% (10.1 mV), limit 2%                              pass
power (workload, func, TT)     119.2 mW                                                       pass
routing, antenna               0 opens, 0 shorts, 0 rule violations, 0 antenna violations     pass
structure                      18 constant outputs, 4 unread inputs not listed                miss
============================== ============================================================== =========

Die 338.58 x 169.29 um (57,318 um2), core 55,865 um2, cell area 20,013 um2, 697.8 mm of wire.

The structure misses are the register file's fixed bits: bit 0 of ``s_axil_bresp`` and
``s_axil_rresp`` (only OKAY and SLVERR are answered), ``s_axil_rdata[31:16]`` (no register is wider
than 16 bits) and bits 1:0 of both addresses (ignored). The interface specification fixes all of
them, and they are now listed under ``[[allow]]`` with those reasons.

The clock-pin slew misses are on the gated SRAM capture trees. ``scripts/clock_slew_report.tcl``
lists 15 nets over 60 ps at TT; the worst, ``clknet_4_2__leaf_u_green_refine.u_sram_g1.capture_clk``,
drives 7 registers spread over 180 um and reads 197 ps at TT and 202 ps at SS. Their slew is set by
the wire, so it differs by about 3% between the slow and typical corners.

The project's own checks on this database (``14/own_checks_pre_eco.tsv``; slow corner, extracted
parasitics) pass: fanout 9, SLVT 8.7%, utilisation 58.4%, clk port-register skew 19.9 ps and
``lite_clk`` 4.5 ps, ``lite_clk`` minus ``clk`` at the crossing registers +16.7 ps, clk insertion
416 ps mean (the script's limit 450 ps; the plan's 300 ps is missed). The scan shift simulation
passed all 16 chains on ``6_final.v``.

The own port-skew check leaves the scan ports out, since it was written for the functional ports;
sign-off times ``scan_in`` and ``scan_out`` in func too and counts their registers (215 for clk
against the script's 185). That is how the scan-out register at 50.8 ps passed the own check.

ECO on the routed database
--------------------------

``make eco`` (commit 47452f7, then 85c9727 with the arrival measure below) ran ``flow/eco.tcl`` on
``5_3_fillcell.odb`` at six threads, in one session (``14/eco_log.txt``):

- extraction and the SDC for both corners took about 7 minutes; hold before repair was -0.7 ps at
  the slow corner, as sign-off found;
- the clock-slew step split 21 clock nets whose worst sink slew at SS was over 50 ps, with 69 BUFx12s;
- the port-skew step read the clk port registers' mean at 464.7 ps (the latest arrival at SS), where
  sign-off reads 416.3 ps, moved nine registers that sign-off had within the limit, and missed the
  one it flagged. A second run of the first session, with the step moved ahead of the clock split
  (commit adbeacd), read the same 464.7 ps and moved four such registers, so stale parasitics on the
  split nets were not the cause. The step is now off by default (``ECO_PORT_SKEW_PS``), and the
  port-skew miss stays open;
- repair_design mended 9 slew violations (1 resize, 14 buffers); hold repair at an 8 ps margin
  inserted 293 buffers for 272 endpoints; no setup violation;
- legalisation with the unchanged cells locked moved only the 377 new and resized cells; 687 nets
  were touched and 311 wires removed;
- detailed routing in the same session then passed over the whole die (10% in 6 minutes, 20% in 13)
  and was stopped by the out-of-memory killer at 49 GB, 13 minutes into its first pass.

That second run of the first session (``14/eco_session1_log.txt``) gave the same repairs (69
clock-split buffers, 9 slew nets, 292 hold buffers for 271 endpoints, no setup violation, 376 cells
legalised) and wrote ``5_4_eco.odb`` in 7 minutes.

A third run (commit f67f9a4 with ``flow/eco_route.tcl`` at 12 threads, port skew off) made the
whole stage: the first session gave 372 new or resized cells and 294 removed wires, and the routing
session, fresh, took 13 minutes for pin access and then passed over the whole die again
(``14/eco_route_log.txt``)::

    Completing 10% with 0 violations.        elapsed 3:14,  21.9 GB
    Completing 20% with 0 violations.        elapsed 6:16,  35.7 GB
    Completing 30% with 1280642 violations.  elapsed 10:06, 46.8 GB
    Completing 40% with 1280642 violations.  elapsed 13:34, 47.1 GB

With 1.28 million markers and the machine's memory full it was stopped by hand. The markers appear
only in the fresh session, so the likely cause is that the database holds route guides for the
touched nets alone and the router, passing over every region, treats the untouched nets' wires as
unguided; this is not confirmed. The next attempt keeps the router in the session that made the
incremental global route, at fewer threads for memory, or routes only the touched nets' regions.

Nothing of the ECO reached the database: ``5_route.odb``, ``6_final.*`` and the GDS are still the route
stage's, which the whole run above judged. ``flow/eco.tcl`` now stops after the incremental global
route and writes ``5_4_eco.odb``, and ``flow/eco_route.tcl`` routes in a session of its own, with no
parasitics or timing graph loaded.

Hand-off views
--------------

``make -o finish handoff NUM_CORES=8`` (``-o finish`` kept make from starting the ECO stage, on
which ``finish`` depended at that commit) wrote ``build/flow/handoff/`` from the route stage's final database in
5 minutes: the GDS, the abstract LEF (``SIZE 338.58 BY 169.29``), the final netlist, the SPEF, the
SDC and one Liberty view for each of SS, TT and FF, each with 266 pins, written in a session of its
own. The clock-to-output arc of ``m_axis_tvalid`` at the smallest load reads 855.6, 639.2 and
515.3 ps in the SS, TT and FF views, the block's clock insertion included. The views are not
committed: they rebuild from the committed flow.

Still open after this run
-------------------------

- The five sign-off misses above (hold at SS, clock-pin slew at TT, port skew at SS, pin slew at SS
  and FF) stand in ``signoff/pending``; their repairs are in ``make eco``, whose detailed routing has
  not completed in either form (one session: out of memory; two sessions: 1.28 million markers). The
  ECO's port-skew step is off until its arrival measure matches sign-off's.
- The whole run took 47 minutes at ``-j 10``; the ``rtl`` check was the last to finish (47 minutes).
