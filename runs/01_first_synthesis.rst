Run 01: first synthesis at LANES = 1 and LANES = 2
==================================================

:Commit: 6942b83 (RTL), synthesis settings of the time: ``SYNTH_ARGS = -noabc``, ABC's speed script,
         no Booth pass
:Made by: ``make synth BUILD=build/synth_l1 ORFS_ARGS=SYNTH_HIERARCHICAL=1`` and the same with
          ``VERILOG_TOP_PARAMS="LANES 2"`` in the environment, at the slow corner's libraries
:Decided: LANES = 1

Both counts are from hierarchical synthesis, so that cells keep their module. Modules below the flow's
ungrouping size are merged into their parent, which is why the lists differ. Each SRAM wrapper's count
includes its macro and the flops of its read-hold register. ``total`` counts the instance and
everything below it; the top's total is the whole design.

============ ========= ============ ================= ========= ============
LANES        cells     area um2     of which SRAMs    flops     clock gates
============ ========= ============ ================= ========= ============
1            125,571   28,698.5     12,640.3 (9)      18,216    68
2            228,559   41,830.7     12,640.3 (9)      29,999    85
============ ========= ============ ================= ========= ============

LANES = 1 is nearer the planned 50,000 cells, and it is the build. It is still 2.5 times the plan. The
largest parts are the three guided filters (about 21,500 cells each: 39 multiplier arrays of 12 to 19
bits and the five-operand window sums), the three filter outputs (about 6,600 each) and the column delay
line of the first stage (4,706 cells, mostly flops). The planned figure assumed about 840 cells a
12 x 12 multiplier and had no room for the inverters that the QN-only flops bring (about 17,700).

LANES = 1
---------

.. include:: 01_first_synthesis_lanes1.rst.inc

LANES = 2
---------

.. include:: 01_first_synthesis_lanes2.rst.inc
