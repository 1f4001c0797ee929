Run 20: make signoff from an empty build folder in 4 h 5 min, one miss left
==========================================================================

:Commit: flow and design of a52538c (d814ad8's flow fixes, RTL frozen at e827bba); the checkout was
         moved to bd99e7b before the sign-off run, which only takes the two ``clk`` port-skew rows
         off the pending list
:Made by: ``make signoff`` at ``NUM_CORES=12`` in a clean checkout with an empty build folder,
          under ``/usr/bin/time -v``, with ``free -m`` sampled once a minute
:Stage reached: the whole run: final database, GDS, whole sign-off run, own checks, scan shift
:Verdict: SIGNOFF FAIL, with one item failed: ``clocks:port_skew/func/SS/clk``, 61.6 ps against 50 ps
:Decided: hold, slew and the ECO's pass condition are closed before routing; the port-skew miss is
          the ungated ``clk_regs`` subtree, measured against the wrong mean by the flow's tree report

The run started at 19:32:58 and ended at 23:37:37: 4 h 4 min 38 s, with at most 33.0 GB in one
process (the router) and 33.0 GB in use on the machine.

The flow is run 19's with the three fixes that run 19's ECO traced (d814ad8): 12 ps more hold
uncertainty at the 215 registers that the input ports reach, in the repairs after the tree and at
global route; a 20% slew margin at global route; no ECO split of a net that drives a clock gate.
Commit 0a10d16 meant to route at 14 threads, but its setting never reached ORFS (the Makefile's
``ORFS`` variable is expanded when the Makefile is read), so the route stage ran at 12 threads, as
the ``ORD-0030`` line of its log shows (``20/route_log_excerpt.txt``). Commit 1688065 takes the
setting out again, so the Makefile pins the counts that this run used. The ECO route's script, set
to 14 threads by 0a10d16, routed nothing here.

Run 19's second hold miss, traced before this run on run 19's ECO extraction (scratch session):
``s_axis_tuser[0]`` to ``u_control.frame_error_event``, -1.61 ps at SS, is of the same class as the
first: the port's buffer (``input120``) drives 18.7 fF, its wire adds 36.3 ps at 126.5 ps of slew,
and the register is clocked at 459.5 ps against 350.1 ps at the input delay's reference pin. It is
one of the 215 registers that the new hold uncertainty covers.

Tree and global route
---------------------

The placement and the tree are run 19's (the same four centred drivers, 72 split buffers, and the
same tree figures to the 0.1 ps, ``20/cts_log_excerpt.txt``). The repair after the tree found 163
setup and 3,257 hold endpoints (run 19: 167 and 2,829), and ended at +0.13 ps setup and +7.28 ps
hold on placement estimates. Global route (``20/grt_log_excerpt.txt``): no overflow, 108 slew
violations repaired at the 20% margin (163 buffers), setup on 401 endpoints to +5 ps, hold on 962
endpoints with 977 buffers; on the global-route estimate setup read +4.18 ps and hold +11.33 ps,
the port registers 43.7 ps from their own mean, and 13 clock pins over 50 ps (worst 64.9 ps on
``delaynet_58_clk``, which drives a clock gate).

Detailed route and ECO
----------------------

.. list-table:: Route stage (``20/route_log_excerpt.txt``)
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - markers after passes 0 to 6
     - 25,959, 2,314, 1,208, 37, 0
     - 25,771, 2,265, 1,179, 37, 3, 3, 0
   * - pass 0, pass 1
     - 37 min 36 s, 45 min 52 s
     - 31 min 49 s, 35 min 47 s
   * - router, stage
     - 1 h 51 min 24 s, 2 h 3 min 30 s
     - 1 h 26 min 30 s, 1 h 37 min 36 s
   * - router peak, stage peak
     - 32.4 GB, 33.2 GB
     - 32.3 GB, 33.0 GB
   * - wire, vias
     - 690,920 um, 1,231,406
     - 691,676 um, 1,236,730

Both ran at 12 threads; the shorter time is the machine, which ran at about run 18's speed again
(global placement 9 min 42 s, against 15 min 29 s in run 19 and 8 min 5 s in run 18).

The ECO (3 min 31 s, ``20/eco_log_excerpt.txt``) found nothing to repair on the extracted route:
setup +0.7 ps, hold +4.7 ps (both corners together), no slew, capacitance or fanout violation,
clock pins at most 44.6 ps, 42.6 ps on the nets that clock a port register, and 49 nets that drive
a clock gate left out. So it wrote ``5_4_eco.unchanged``, the ECO route routed nothing, and
``finish`` took the route stage's database. Each of run 19's three ECO causes is gone: no hold
endpoint under zero, no slew violation, no clock-gate split.

Sign-off
--------

The whole ``signoff run`` (``20/signoff_excerpt.txt``, ``runs/signoff.csv``) passed 26 groups and
failed ``clocks`` on one item. The ``lock`` group read N/A (the locked limits were not found beside
that checkout), since the run was made in a checkout outside the project's usual place; ``signoff lock`` in the project's
checkout compares the same locked file and passes.

.. list-table:: Sign-off figures, run 20 against run 18
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - setup WNS, ``func`` SS / TT / FF
     - +1.7 / +141.9 / +195.2 ps
     - +0.4 / +137.3 / +201.9 ps
   * - setup WNS, ``shift`` SS / TT / FF
     - +4,429 / +4,589 / +4,667 ps
     - +4,422 / +4,586 / +4,663 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, both modes, SS / TT / FF
     - +13.2 / +11.5 / +3.0 ps
     - +6.7 / +5.7 / +4.7 ps
   * - ``clk`` port skew SS / TT / FF (limit 50 ps)
     - 84.9 / 61.1 / 47.7 ps
     - **61.6** / 43.0 / 33.0 ps
   * - ``lite_clk`` port skew SS (limit 100 ps)
     - 4.4 ps
     - 4.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 46.9 ps
     - 40.2 ps
   * - pin slew, capacitance
     - none over
     - none over (worst 277.5 ps at SS, 12.7 fF)
   * - DRC, LVS, routing
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop VDD / VSS (limit 2%)
     - 1.72% / 1.58%
     - 1.80% / 1.81% (12.7 mV, at ``u_green_refine``'s gated-clock buffers)
   * - power, workload, ``func``, TT
     - 116.5 mW
     - 116.6 mW
   * - cells placed, cell area, utilisation
     - 140,974, 19,210 um2, 57.0%
     - 141,647, 19,268 um2, 57.3%
   * - gate-level runs, equivalence, mutants, coverage
     - all pass
     - all pass (mutants 29 of 30 and 20 of 20, 98.2% of lines, 100% of branches)

The IR drop rose from 1.72% to 1.80% with the sparser M1 to M2 cuts (one V1 every 0.54 um), which
this run measures for the first time; it stays under 2%.

The own checks (``scripts/own_checks.sh``): 6 passed, 1 failed. ``clk`` insertion 381 ps mean (338 to
470 ps) passes the script's 450 ps (aim 300 ps); global skew 132.3 ps fails its 80 ps; ``lite_clk``
397 ps, 8.1 ps skew, -9.8 ps against ``clk``; fanout 11, SLVT 9.0%, utilisation 0.571; the four-state
reset run passes. Scan shift: 16 of 16 chains, 18,027 flops.

The port-skew miss
------------------

Sign-off counts a port register's clock arrival from the mean arrival of all the clock's registers
(``signoff help timing``: "Port budgets count from the mean clock arrival at the registers"; the
run's figure ``clock_arrival_clk_func_SS_ns`` is 0.38097, the mean of all 17,908 ``clk``
registers). The flow's tree report, the port balance at global route and the ECO's port-skew step
count from the port registers' own mean instead. On this database with sign-off's SS parasitics
(scratch session, ``20/port_registers_SS.txt``) the port registers' own mean is 403.4 ps, 22.5 ps
after the mean of all registers, and their farthest lies 49.2 ps from it, which would pass; from
sign-off's mean the latest lies 61.6 ps away and 25 lie over 50 ps.

The 25 are all on the ungated ``clk_regs`` subtree (``clknet_4_*_0_clk_regs``: ``u_stream_in``,
``u_control``, ``u_reset_sync``, ``u_stream_out.port_valid`` and ``skid_valid``), which reaches its
registers at 426 to 443 ps, while the gated subtrees that hold most registers average 380.6 ps
(ungated 422.1 ps over 159 registers, gated 380.6 ps over 17,749). The early side is 26.7 ps under
the mean at most, so the window has room to move the ``clk_regs`` subtree about 15 to 20 ps
earlier. That is the balance of gated against ungated subtrees that the tree stage does not make
yet; the port balance cannot make it, since it only moves registers between leaf nets of one
subtree. At TT (43.0 ps) and FF (33.0 ps) the same registers lead, within the limit.

Time and memory
---------------

.. list-table:: Stages of run 20 at 12 threads (stamps' times; peak from the logs)
   :header-rows: 1

   * - stage
     - time
     - run 19
     - peak memory
   * - ``synth``, ``floorplan``
     - 7 min 4 s
     - 7 min 50 s
     - 1.9 GB
   * - ``place``
     - 10 min 24 s
     - 16 min 21 s
     - 2.3 GB
   * - ``detail-place``
     - 13 min 18 s
     - 18 min 0 s
     - 1.4 GB
   * - ``repair-place``
     - 2 min 4 s
     - 2 min 48 s
     - 1.6 GB
   * - ``cts``
     - 28 min 29 s
     - 38 min 49 s
     - 3.0 GB
   * - ``grt``
     - 45 min 53 s
     - 51 min 28 s
     - 4.5 GB
   * - ``route``
     - 1 h 37 min 36 s
     - 2 h 3 min 30 s
     - 33.0 GB
   * - ``eco``, ``eco-route``
     - 3 min 33 s
     - 9 min 48 s (then the full reroute, stopped)
     - 4.2 GB (machine, sampled)
   * - ``finish``
     - 3 min 20 s
     - not run
     - 3.6 GB
   * - sign-off run, own checks and scan shift side by side
     - 32 min 58 s
     - not run
     - 23.8 GB (machine, sampled)
   * - whole ``make signoff``
     - 4 h 4 min 38 s
     - stopped after 4 h 28 min
     - 33.0 GB

``make signoff`` ended with status 1, since the sign-off verdict and the own global-skew check
failed; every part ran to its end.

Not run
-------

The release run (``signoff run --release``) and ``make handoff`` were not run on run 20. The
``lock`` group was not compared inside this run (see above).
