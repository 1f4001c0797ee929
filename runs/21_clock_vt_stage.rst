Run 21: the clock-vt stage on run 20's routed database
======================================================

:Commit: 57a7376 (flow with the clock-vt stage), then d22e2f2 (pending list without the port-skew
         row); design and every stage before ``clock-vt`` as in run 20
:Made by: ``make signoff`` in run 20's build folder, twice: first in run 20's checkout at 57a7376,
          which ran ``clock-vt``, ``finish`` and the sign-off run and kept every stage before on its
          inputs' hashes; then in the project's checkout at acffbdb with the same flow results
          (all stages kept), which ran only the sign-off run, the own checks and the scan shift
:Verdict: first run SIGNOFF FAIL, on the pending row alone; second run SIGNOFF PASS (28 groups passed, the
          lock compared; ``make signoff`` status 1 from the own global-skew check)
:Decided: the port-skew miss is closed on the routed database by a Vt swap of the ungated ``clk``
          subtree, with no rerouting

Cause and experiment
--------------------

Run 20 missed ``clk`` port skew at SS by 11.6 ps: sign-off counts from the mean arrival of all
17,908 ``clk`` registers (380.9 ps), and the 25 port registers over 50 ps all sit on the tree
builder's ungated subtree (net ``clk_regs``, 23 ``BUFx12`` in four levels below the buffer
``clkbuf_regs_0_clk``), which reaches its registers at 426 to 443 ps. The earliest port register
lies 26.7 ps before the mean, so the ungated subtree can move about 20 ps earlier without pushing
the early side out.

Before changing the flow, a scratch session read run 20's final database with sign-off's
parasitics for each corner, one corner a session, and reproduced sign-off's figures to 0.1 ps
(port registers 61.6 / 43.1 / 33.0 ps at SS / TT / FF, setup +0.38 ps at SS, hold +6.69 / +5.68 /
+4.74 ps). It then gave the 23 ``clk_regs`` buffers their SLVT twins (``replace_cell``):

.. list-table:: Scratch session on run 20's final database (sign-off's parasitics)
   :header-rows: 1

   * - corner
     - port registers from the mean, before / after
     - setup WNS before / after
     - hold WNS before / after
   * - SS
     - 61.6 / 40.5 ps
     - +0.38 / +0.38 ps
     - +6.69 / +6.69 ps
   * - TT
     - 43.1 / 30.9 ps
     - +137.27 / +137.78 ps
     - +5.68 / +5.67 ps
   * - FF
     - 33.0 / 26.6 ps
     - +201.87 / +208.94 ps
     - +4.74 / +4.18 ps

The stage
---------

``flow/clock_vt.tcl`` (``make clock-vt``, between ``eco-route`` and ``finish``) finds the buffers
from the registers up: an LVT buffer is taken when every sink on its output is the clock pin of an
ungated ``clk`` register, a dummy load or a buffer already taken. Its first try on run 20's
database also took the ``lite_clk`` tree (61 buffers), whose registers are ungated too; it was
stopped, and the stage now counts only registers that ``clk`` reaches (57a7376), since
``lite_clk``'s balance against ``clk`` at the crossing registers is held to 30 ps.

On run 20's routed database (``21/clock_vt_log_excerpt.txt``; its own extraction, slow and fast
corners together) it swapped 24 buffers, the 23 above and ``clkbuf_regs_0_clk`` above them, which
drives only that subtree: the port registers went from 61.6 to 37.2 ps from the mean at SS, setup
stayed +0.74 ps and hold went from +4.74 to +3.37 ps, so the swap was kept. The stage took 5 min
15 s, of which the extraction in its own session took about 2 minutes. No wire changed, so the route stage's 0 markers stand.

Sign-off
--------

The first sign-off run (38 min 20 s with the own checks and the scan shift beside it, in run 20's
checkout) passed ``port_skew/func/SS/clk`` at 37.2 ps and failed ``clocks`` only because the
pending list still held that item's row ("nothing fails under the pending row ...: remove the
row"). The row was removed (d22e2f2), and ``make signoff`` was run again in the project's checkout
on the same build, which kept every stage and ran the sign-off run again
(``21/signoff_excerpt.txt``): SIGNOFF PASS, 28 groups passed, N/A for frozen, antenna, rebuilt,
levels, faults and record, in 31 min 46 s with the own checks and the scan shift beside it. Its
figures equal the first run's to the last digit, and ``runs/signoff.csv`` holds them. The own
checks read 6 passed and 1 failed (global skew, 132.3 ps against 80 ps), so ``make signoff`` ended
with status 1; the scan shift passed 16 of 16 chains.

.. list-table:: Sign-off figures, run 20 and run 21
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup WNS, ``func`` SS / TT / FF
     - +0.4 / +137.3 / +201.9 ps
     - +0.8 / +139.3 / +211.2 ps
   * - setup WNS, ``shift`` SS / TT / FF
     - +4,422 / +4,586 / +4,663 ps
     - +4,422 / +4,586 / +4,661 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, both modes, SS / TT / FF
     - +6.7 / +5.7 / +4.7 ps
     - +6.7 / +4.0 / +3.4 ps
   * - ``clk`` port skew SS / TT / FF (limit 50 ps)
     - 61.6 / 43.0 / 33.0 ps
     - 37.2 / 29.1 / 25.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 40.2 ps
     - 40.2 ps
   * - IR drop VDD / VSS (limit 2%)
     - 1.80% / 1.81%
     - 1.80% / 1.82%
   * - power, workload, ``func``, TT
     - 116.6 mW
     - 116.6 mW (leakage 1.44 mW against 1.43)
   * - DRC, LVS, routing
     - 0, clean, clean
     - 0, clean, clean
   * - ``lite_clk`` minus ``clk`` at the crossing registers (own check, 30 ps)
     - -9.8 ps
     - -0.5 ps
   * - ``clk`` global skew, insertion (own checks)
     - 132.3 ps, 381 ps
     - 132.3 ps, 381 ps
   * - SLVT share (own check, 35%)
     - 9.0%
     - 9.1%

The crossing registers sit on the ungated subtree, so they moved with it, and ``lite_clk``'s
balance against ``clk`` improved. Global skew stays, since its extremes are gated registers.

Not run
-------

A ``make signoff`` from an empty build folder with the clock-vt stage in the flow and the release
run were not run on run 21. ``make handoff`` was run on its final database after the sign-off run
(4 min 35 s): it wrote the GDS, LEF, netlist, SPEF, the SS, TT and FF Liberty views (one corner a
session) and the SDCs, and the pin-order check passed every item.
