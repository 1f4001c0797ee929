Run 11: clock trees with SRAM taps and a delayed lite_clk, then global route
===========================================================================

:Commit: e0cd0b0 (flow and hooks); RTL and placement as run 07, rebuilt from a clean build folder
:Made by: ``make grt NUM_CORES=8`` after ``make repair-place``, on one machine with the thread count
          fixed at 8
:Stage reached: 5_1 global route with the flow's repair; detailed routing followed (run 12)
:Decided: the SRAM taps and the lite_clk delay remove the hold problem of run 09, and the design
          goes to detailed routing with no overflow and setup met on global-route parasitics

Run 09 showed that the stock tree left ``lite_clk`` 285 ps ahead of ``clk`` and put the SRAMs on a
tree of their own. In this run ``flow/pre_cts.tcl`` takes the SRAM clock pins off the tree and sets
the clock wire estimate to M5, the tree is built from ``BUFx12``, and ``flow/clock_taps.tcl`` then
taps each SRAM from the ``clk`` tree and delays ``lite_clk`` at its root before the SDC is read
with ``clock_tree_built``.

Each SRAM needed one or two tries to find a tap that leads its launching registers by 58 ps at FF.
The leads reached are 58.5 to 72.2 ps at FF and 92.2 to 125.2 ps at SS. The first buffer on
``lite_clk`` measured 24.1 ps at SS, and twelve were placed in all::

    slow: clk mean 403.8 ps, lite_clk mean 417.3 ps
    fast: clk mean 250.0 ps, lite_clk mean 243.2 ps

======================================= ======================= ==========================
Figure                                  Run 09 (stock tree)     Run 11
======================================= ======================= ==========================
Setup after the tree, before repair     -235.7 ps               -47.6 ps, TNS -1,233.2 ps
Setup after the tree's repair           -22.1 ps                +0.1 ps
Hold after the tree's repair            -329.9 ps               +4.8 ps (12,407 buffers)
Setup at global route, before repair    not reached             -48.5 ps, TNS -6,015.5 ps
Setup at global route, after repair     not reached             +0.016 ps
Hold at global route, after repair      not reached             +10.0 ps (815 more buffers)
Global-route overflow, track use        0, 16.7% (run 08)       0, 16.94%
Global-route wire length                881 mm (run 08)         901 mm
Cells after global route                about 132,000           147,448
======================================= ======================= ==========================

Slack figures are the flow's own (slow and fast corners loaded together, placement and then
global-route parasitics), not sign-off's. Most hold buffers went on scan inputs (``SI``): the
flow times the shift paths in ``func`` too, since the timer does not apply the case analysis on
``scan_en`` to the scan flop's ``SI`` checks, and those paths need the repair in ``shift``.

The project's own checks on ``4_cts.odb`` (``11/own_checks_4_cts.tsv``, slow corner, clock wires at
the platform's estimate rather than M5) give a ``clk`` mean insertion of 451 ps against the plan's
300 ps and the script's 450 ps limit, 35.7 ps of skew at the 185 ``clk`` port registers against
30 ps, and ``lite_clk`` 16.9 ps earlier than ``clk`` at the crossing registers (limit 30 ps).
These are placement estimates, and the figures after routing are in run 12.

Still open after this run: the insertion delay is well over the plan's 300 ps, because the tree
builder puts the 68 clock gates on a tree of their own and balances the registers behind them with
delay buffers, and the plan's trunk with channel taps was not built. Report excerpts:
``11/cts_log.txt``, ``11/grt_log.txt``.
