Run 16: the ECO routed, finished and put through a whole sign-off run
=====================================================================

:Commit: 14fde60 (``flow/eco_route.tcl`` and the Makefile's ``eco``, ``eco-route`` and ``finish``
         stages; ``flow/eco.tcl`` and ``flow/eco_procs.tcl`` as at f67f9a4, whose 5_4_eco.odb of run 14
         the ``eco`` stamp kept; flow unchanged up to global route since a8a52e9); RTL frozen at e827bba
:Made by: ``make eco-route`` (12 threads, fixed in the script), then ``make signoff NUM_CORES=10``,
          which ran ``make finish`` on the ECO's database and the whole sign-off run, on one machine
:Stage reached: GDS from the ECO's database, whole sign-off run, own checks and scan shift simulation
:Decided: the ECO routes when every signal wire is removed and the block is routed again from the
          ECO's guides; it closes four of the five timing and slew misses of run 14 and opens two

The ECO's repairs
-----------------

``16/eco_session1_log.txt``: the first session (``flow/eco.tcl``, six threads) read run 14's routed
database, extracted it, and split 21 clock nets whose clock pins saw more than 50 ps of slew at SS
(69 BUFx12s), repaired 9 slew nets (14 buffers, one resize) and 268 hold endpoints (288 hold
buffers, 8 ps margin at SS and FF), found no setup violation, and legalised the 372 new or resized
cells with the rest locked.

Detailed routing
----------------

``16/eco_route_log.txt``: ``flow/eco_route.tcl`` removed all 151,287 signal wires and routed the
block from the ECO's guides in 1 h 49 min at 12 threads (pin access 10 minutes, then five
iterations), 2 h 2 min for the stage, with a peak of 43.8 GB in the router and 44.8 GB for the
process::

    [INFO DRT-0199]   Number of violations = 26205.     (iteration 0, 35 min)
    [INFO DRT-0199]   Number of violations = 2333.      (iteration 1, 48 min)
    [INFO DRT-0199]   Number of violations = 1067.      (iteration 2, 19 min)
    [INFO DRT-0199]   Number of violations = 14.        (iteration 3, 8 min)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 4)
    Total wire length = 698614 um.
    Total number of vias = 1273566.
    [INFO ANT-0002] Found 0 net violations.

``16/layout.png`` is the placement density of the final database, fill cells included.

Whole sign-off run
------------------

``make signoff NUM_CORES=10`` (``16/signoff_whole.txt``, items in ``16/signoff_items.txt``) took 1 h 20 min with the finishing steps;
its routing check took 69 minutes of it, against about 4 in run 15. The run's verdict was FAIL: the
pending list still held run 14's rows, four of which no longer fail, and the ECO's new misses had no
row. ``signoff/pending`` now holds the new misses and drops the closed ones; a run of ``signoff
run --only slack,clocks,electrical`` with it is recorded below.

=============================== ============================================================ ========
Item                            Figure (run 14 before the ECO in brackets)                   Verdict
=============================== ============================================================ ========
setup, func, SS / TT / FF       +13.0 / +135.3 / +204.0 ps (+13.5 / +136.2 / +205.4)          pass
setup, shift, SS / TT / FF      +4,498 / +4,616 / +4,679 ps                                   pass
hold, SS, func and shift        +3.3 ps (-0.7)                                                pass
hold, TT, func and shift        -3.6 ps, 1 of 37,361 endpoints (+1.3)                         miss
hold, FF, func and shift        -5.7 ps, 4 endpoints, 15.5 ps in all (+0.04)                  miss
clock-pin slew at TT            43.9 ps at most (197.3 ps on 113 pins)                        pass
port-register skew, clk, SS     59.0 ps against 50, 5 of 215 registers (50.8 ps, 1)           miss
port-register skew, clk, TT/FF  42.7 / 33.8 ps (37.0 / 29.5)                                  pass
slew, SS and FF                 none over 320 ps (5 and 6 pins over)                          pass
capacitance                     none over                                                     pass
DRC (sign-off deck)             0 violations                                                  pass
LVS, routing                    clean                                                         pass
IR drop, VDD / VSS              1.43% / 1.44% (1.42% / 1.44%)                                 pass
power (workload, func, TT)      119.4 mW (119.2)                                              pass
gatesim, equiv, rtl, crossings  pass, as in run 14                                            pass
bench, mutants, coverage        pass, as in run 14                                            pass
=============================== ============================================================ ========

Cell area 20,051 um2 (20,013 before), 698.6 mm of wire, die and core unchanged
(338.58 x 169.29 um).

With the new pending list, ``signoff run signoff/whitchurch_hdr.toml -j 4 --only
slack,clocks,electrical`` on the same database (``16/signoff_only_after_pending.txt``, 32 minutes)
reads electrical PASS (13 of 13), slack OPEN (32 of 36) and clocks OPEN (15 of 16): each fails only
on a pending row. The other checks of the whole run passed without a pending row, so a whole run
with this list should read OPEN; that run was not made.

Why the two new misses
----------------------

* Hold at TT and FF. The worst endpoint, the scan input of ``u_stream_in.pending[1]``, has its
  capture clock behind one of the ECO's clock-split buffers (``eco_clock_split18621``, 31 ps at
  FF). The ECO's hold repair ended with its worst endpoint at +8.0 ps, but the resizer warned
  (EST-0027) that it had no estimated parasitics and used wire load models: the nets that the ECO
  created, the split clock nets and the hold buffers' nets, were timed without their wires, while
  the others kept the extracted ones. The reroute then moved every net's parasitics as well. The
  other three endpoints (two SRAM read-data paths and an SRAM write enable) lost 2 to 5 ps below
  zero. Which of the two causes weighs more is not measured.
* Port-register skew. Two of the nets that the ECO split were leaf nets of the ``clk_regs`` tree
  (57.1 and 61.3 ps at SS, against sign-off's 60 ps at TT, about 3% lower). Their buffers delayed
  ``u_stream_out.port_valid``, ``u_stream_out.skid_valid``, ``u_stream_in.pending[1]``,
  ``u_control.advance_output`` and ``u_control.reset_output`` by about 30 ps, to 471 to 476 ps
  against the port registers' mean of 416.9 ps. The own check sees it too: 34.6 ps against its 30.

The next round of the ECO should leave nets that clock port registers out of the split unless they
break the limit itself, estimate the new nets' parasitics from the incremental global route before
repairing, and repair hold with a margin that covers the reroute (the worst endpoint went from the
repair's +8 ps target to -5.7 ps).

Own checks
----------

``16/own_checks.txt``: the four-state reset run, fanout (9), SLVT share (8.7%), utilisation (58.5%),
clock insertion (417 ps mean against the script's 450 ps) and the lite_clk balance (+16.4 ps) pass;
port-register skew fails at 34.6 ps (row ``port_skew`` in ``signoff/pending``). The scan shift
simulation passed 16 of 16 chains on the final netlist in 182 s.
