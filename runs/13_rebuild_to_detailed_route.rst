Run 13: rebuild from the floorplan with the SRAMs on the routing grid, to detailed routing
=========================================================================================

:Commit: a8a52e9 (``flow/macro_place.tcl`` with the SRAMs on the M4 and M5 tracks); RTL frozen at e827bba
:Made by: ``make finish NUM_CORES=12`` from the synthesised netlist of the same RTL, on one machine
          with the thread count fixed at 12
:Stage reached: 5_2 detailed route, still in progress when the work was committed (see the end)
:Decided: with the SRAMs on the grid the router reaches every SRAM pin; detailed routing of the
          151,000-cell block takes longer than the time left, so no final database, GDS or whole
          sign-off run was made

Run 12 stopped because the SRAM pins lay half a track off the M4 grid. This run starts again from
the floorplan with each SRAM 24 nm higher and moved east by less than one M5 pitch::

    Macro u_row_buffer.u_sram_rb0.u_macro          R0 at   73.056    1.104
    Macro u_row_buffer.u_sram_rb1.u_macro          MY at   89.816    1.104
    Macro u_green_refine.u_sram_g0.u_macro         R0 at  118.560    1.104

The die is unchanged at 338.58 x 169.29 um with the core at 54.3% (the floorplan check), and scan
stitching gave the same 16 chains of 1,126 and 1,127 flops. The pin access of the detailed router
gave no DRT-0418 warning, against one for every SRAM pin in run 12, and no maze-route error.

====================================== ===================== ===================================
Figure                                 Run 11                Run 13
====================================== ===================== ===================================
Setup after detailed placement         -106.7 ps (run 07)    -72.3 ps, TNS -3,276.6 ps
Setup after the placement repair       -3.1 ps (run 07)      +1.2 ps
clk mean arrival, SS and FF            403.8, 250.0 ps       447.9, 276.2 ps
lite_clk mean arrival, SS and FF       417.3, 243.2 ps       462.8, 269.8 ps (14 delay buffers)
SRAM clock lead at FF                  58.5 to 72.2 ps       59.0 to 69.3 ps
Setup after the tree's repair          +0.1 ps               +0.2 ps
Hold after the tree's repair           +4.8 ps               -17.5 ps at one scan input, 16,051
                                                             hold buffers
Global-route overflow, track use       0, 16.94%             0, 17.09%
Global-route wire length               901 mm                910 mm
Setup at global route, before repair   -48.5 ps              -50.8 ps, TNS -6,040.2 ps
Setup and hold at global route, after  +0.016 ps, +10.0 ps   -0.001 ps, +10.0 ps (635 more buffers)
====================================== ===================== ===================================

Slack figures are the flow's own, with the slow and fast corners loaded together and placement or
global-route parasitics; none is sign-off's. The one hold miss left by the tree's repair, on the scan
input of ``u_green_refine.u_sram_g1.read_data[33]``, was repaired at global route.

The project's own checks on this run's ``4_cts.odb`` (``13/own_checks_4_cts.tsv``; slow corner,
clock wires at the platform's estimate) pass the fanout (9 loads at most, limit 24), the SLVT share
(8.5%), the utilisation (58.3% with the tree and repair buffers), the skew at the 185 ``clk`` port
registers (21.6 ps, limit 30 ps) and the balance of ``lite_clk`` to ``clk`` at the crossing registers
(-23.9 ps, limit 30 ps). The ``clk`` insertion delay is 491 ps on those estimates, over the plan's
300 ps and the script's 450 ps limit. The tree builder puts the 68 clock gates on a tree of their own
and balances the registers behind them with delay buffers, and the plan's trunk with channel taps was
not built.

The scan shift simulation passed all 16 chains on the global-route netlist (35,789 of 156,303
cells reach a ``scan_out`` in shift; ``13/scan_shift_grt.txt``), and ``signoff run --early`` on the
placed database passed lock, placement (taps), exceptions, constrained and sdc.

Detailed routing
----------------

The router took 12 minutes for pin access, 38 minutes for its first iteration and 45 for its second,
and used up to 44.6 GB of the machine's 47 GB at 12 threads::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 15337 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 1471 violations.
    [INFO DRT-0267] cpu time = 08:21:10, elapsed time = 00:44:58, memory = 41106.99 (MB), peak = 44566.63 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 60% with 1405 violations.

The third iteration was at 60% with 1,405 markers when the work was committed, and the session's
end stopped the run there. The next run restarts at detailed routing from this global route.

Report excerpts: ``13/cts_log.txt``, ``13/grt_log.txt``, ``13/route_log.txt``. The picture
(``13/layout.png``) is the placement density of the global-route database.
