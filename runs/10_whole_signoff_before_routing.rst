Run 10: whole sign-off run before routing
=========================================

:Commit: 33f7fff with the pending list and design review of the commit that adds this record; the
         build folder of run 07 (netlist and placement of d804415)
:Made by: ``signoff run signoff/whitchurch_hdr.toml -j 8``
:Stage reached: a whole run; every check that needs the final database is open
:Decided: the pending list covers every check that cannot pass before routing

Verdict: SIGNOFF OPEN (not signed off). Seven checks pass: lock, design, size, bench, coverage,
mutants and goals (line overrun 0 cycles, latency margin 2 cycles, lanes 1). frozen, rebuilt, levels
and faults have nothing to judge. Every other check is open under its row in ``signoff/pending``,
because ``6_final.odb`` and the GDS do not exist yet. gatesim passes 12 of its 13 items: every bench
run passes on the synthesised netlist from three random starts and from all ones, and only the final
netlist's item is open.

A first whole run, a few minutes earlier, failed on sdc, constrained and exceptions, which had no
pending row; ``signoff --early`` passes all three on the placed database, and the rows now say so.

Check verdicts: ``10/verdicts.txt``.
