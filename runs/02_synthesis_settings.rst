Run 02: synthesis settings for the datapath
===========================================

:Commits: 6942b83 (before), 7f8d98c with the settings below (after)
:Made by: ``make synth`` (flat, as in the flow), then ``scripts/placed_timing.tcl`` with ``PLACED=0`` on
          ``1_synth.odb``: slow corner, ideal clocks, no wires, the project's SDC in ``func``
:Decided: ``SYNTH_ARGS = -noabc -booth -arith_tree`` and ``ABC_AREA = 1``

Before, nearly every stage of the guided filters and filter outputs missed 1 ns at the slow corner by
100 to 145 ps before any wire was counted: 611 failing endpoints, TNS -35.1 ns. The worst paths were
the signed multiplies (``filter_low_3``, ``cross_*_4``, ``slope_*_10``, ``offset_*_12``) and the
five-operand window sums (``sum_ii_3``, ``sum_p``). Yosys had mapped each multiply to an array of
adders, whose carry chains ABC could shorten only in part (the worst path ran through 11 MAJ cells in
a row), and each five-operand sum to a chain of adders.

``-booth`` maps every multiply to a Booth-encoded multiplier with a compressor tree, and
``-arith_tree`` turns each chain of additions into a carry-save tree with one carry-propagate adder.
ABC's area script, which also maps for delay at the period given, mapped the design in about 3
minutes; a run with the speed script had not finished its mapping after 8 minutes and was stopped, so
the speed script was not measured.

========================== ================ ================
Figure                     before           after
========================== ================ ================
cells                      116,842          129,896
area (um2, SRAMs in)       27,793.4         28,782.6
setup WNS, ideal wires     -145.0 ps        +121.1 ps
setup TNS, ideal wires     -35,108.9 ps     0
worst arrival              1,099.3 ps       833.1 ps
========================== ================ ================

The commit between the two also registers the filter output's scaled offset one stage earlier, which
removes one constant multiply from ``filter_low_3``; the table does not separate the two effects.

Report excerpts: ``02/groups_before.txt`` (worst endpoint groups before) and
``02/worst_path_after.txt`` (worst path after).
