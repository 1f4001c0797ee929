Run 03: detailed placement stopped by a blockage in RB0's channel
==================================================================

:Commit: before 7f8d98c (RTL as in 3497e8c), hierarchical synthesis, ``GPL_TIMING_DRIVEN = 0``
:Made by: ``make place`` and ORFS ``do-3_4_place_resized do-3_5_place_dp`` in a scratch build folder
:Stage reached: 3_5 detailed placement, which failed
:Decided: drop the placement blockage over the west half of RB0's channel

Global placement, scan stitching (16 chains of 1,113 to 1,114 flops, 129 flops on ``lite_clk``
behind a lockup latch) and the checks after placement passed, with 13.8% SLVT cells. Repair of slews
and loads took 462 s. Detailed placement then stopped:

.. code-block:: text

   [ERROR DPL-0033] Placed in rows check failed (320).

The 320 cells were the right-hand end caps (``PHY_EDGE_ROW_*_1_Right``) of the rows west of RB0. The
row keep-out of 6 um (``MACRO_ROWS_HALO_X``) ends those rows at x = 63.234 um, 6 um short of RB0 at
69.27 um, while the macro placement script laid a placement blockage over the whole 12 um channel
from 57.27 um. The end caps therefore stood inside the blockage, and the legaliser counted them as
misplaced. The blockage kept nothing useful out: the west half of the channel continues the rows of
the west logic area. It was removed from ``flow/macro_place.tcl``.

The build folder of this run was not kept, so only the lines above are recorded. Global placement
before repair read WNS -434 ps at the slow corner, on the single-cycle multiply of EPSILON by 625,
which commit 6942b83 split into four registered steps.

An earlier attempt with timing-driven global placement was stopped because each of its timing
repair rounds took over 20 minutes at 120,000 cells; ``GPL_TIMING_DRIVEN`` is 0 since.
