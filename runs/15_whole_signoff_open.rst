Run 15: a second whole sign-off run on run 14's layout, verdict OPEN
====================================================================

:Commit: fc23fa4 (``signoff/pending`` holds only the misses of run 14, and the register file's fixed
         bits stand under ``[[allow]]``); layout of run 14 (commit 39ef196's flow), RTL frozen at e827bba
:Made by: ``make signoff NUM_CORES=10`` on one machine; the stamps kept every stage up to the GDS, so the
          run started at once and took 44 min 7 s (``signoff run`` 40 minutes, then the own checks and
          the scan shift simulation)
:Stage reached: whole sign-off run on the routed GDS
:Decided: with every miss in ``signoff/pending``, the whole run reads OPEN, not FAIL

Verdict
-------

``15/signoff_whole.txt`` holds the run's summary; ``runs/signoff.csv`` was rewritten by ``--record``
and came out byte for byte as run 14's, since the layout is the same::

    SIGNOFF OPEN whitchurch_hdr (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The 25 checks that pass include structure, which failed in run 14 on 18 constant outputs and 4 unread
inputs of the register file; they now stand under ``[[allow]]`` in ``signoff/whitchurch_hdr.toml``.
The three open checks fail only on the items that ``signoff/pending`` names, with run 14's figures:

================================ ============================================================ ========
Item                             Figure                                                       Verdict
================================ ============================================================ ========
hold, func and shift, SS         -0.7 ps on one scan input of 37,361 endpoints                 open
clock-pin slew, func and shift,  197.3 ps against 60 ps on 113 of 18,028 pins (gated SRAM       open
TT                               capture trees)
port-register skew, func, SS,    50.8 ps against 50 ps, one scan-out register of 215           open
clk
slew, func and shift, SS and FF  5 pins over 320 ps at SS (348 ps), 6 at FF (321.3 ps)          open
================================ ============================================================ ========

Setup, DRC, LVS, routing, IR drop, power, gate-level runs, equivalence, crossings, bench, mutants
and coverage are as in run 14 (its record gives their figures). Two notes of this run are weaknesses
and stand here as such: the ``rtl`` check's comparison rests on 20,000 random cycles for 2,116 of its
55,794 compare points (the blue filter's column registers among them), so it is not a full proof
there; and it compares with ``scan_en`` at 0 only, leaving the 16 ``scan_out`` ports out; the scan shift
simulation checks those ports in shift mode only.

Own checks
----------

``15/own_checks.txt``: the four-state reset run, fanout (9 loads), SLVT share (8.7%), utilisation
(58.4%), clock insertion (416 ps mean at SS against the script's 450 ps; the plan's 300 ps stays in
``signoff/pending`` as ``clock_insertion``), port-register skew (19.9 ps ``clk``, 4.5 ps ``lite_clk``,
without the scan ports: ``own_port_skew_scope``) and the ``lite_clk`` balance (+16.7 ps) pass. The scan
shift simulation passed 16 of 16 chains on the final netlist in 135 s.
