Run 26: incremental ECO route on a copy of run 25's routed block, clean after two DRT-1231 restarts
===================================================================================================

:Commit: 9d81f8a (merged into main at 9728a37): run 25's flow (b89e873) with the ECO's removal of
         disturbed wires (``flow/eco_disturbed.tcl``), ``ECO_FORCE_REPAIR`` and
         ``scripts/eco_route_trial.sh``
:Made by: ``scripts/eco_route_trial.sh`` on a copy of run 25's build folder; its first route attempt
          ran at 1a1a77d's scripts; attempts 2 and 3 ran the same loop from a one-off shell loop,
          after 9d81f8a kept the DRT-1231 pin names as the database spells them. ECO at 6 threads,
          route at 12. Attempt 3 ran beside ``.ci/run`` on a clean clone (21:00 to 21:11)
:Stage reached: ECO and ECO route only; finishing and sign-off were not run on the trial's database
:Verdict: the incremental route routed the ECO's nets with 0 markers in its third attempt; it is not
          made the default
:Decided: the installed detailed router routes an ECO incrementally once the nets that stop it with
          DRT-1231 lose their wires too, but each of its first passes visits every tile, so the route
          costs about as much as the full reroute

Why
---

Runs 20, 22, 24 and 25 left the ECO nothing to repair, so its route stage was never exercised on
this flow. The issue's question was whether the router can route only the nets that an ECO changes
(run 18's attempt left 784 M1 and M2 spacing markers through two passes and stopped on DRT-1231).

What was run
------------

``ECO_FORCE_REPAIR=1`` makes the ECO repair to its margins on a clean block: on run 25's extracted
route it found 36 endpoints under its 8 ps hold margin and inserted 26 hold buffers (35 new or resized
cells). Besides the wires of the 70 nets on those cells, it now removes the wires of nets that the
cells disturb (``flow/eco_disturbed.tcl``): nets of the 95 cells within 0.5 um beside them in their
rows, and 56 nets with M1 or M2 shapes over them. 230 wires were removed; 302 nets were left to route.
The route (``flow/eco_route_incremental.tcl``) keeps every other wire.

``26/eco_route_excerpt.txt`` holds the lines of the three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets to route
     - markers after each pass
     - stage time, router peak
     - end
   * - 1
     - 302
     - 1,840; 1,273
     - 31 min 58 s, 32.8 GB
     - DRT-1231 on ``u_green_refine.u_column_delay.taps[1281]/D``, an untouched net, in pass 3
   * - 2
     - 303 (that net's wire removed)
     - 1,840; 1,273
     - 33 min 50 s, 33.4 GB
     - DRT-1231 on ``taps[1573]/D``, in pass 3
   * - 3
     - 304
     - 1,840; 1,273; 1,262; 2; 2; 0
     - 41 min 20 s (router 36 min 7 s), 32.6 GB
     - clean; 343 of 141,258 kept wires changed by the router

A first try of attempt 2 stopped after 4 s: the loop had dropped the backslashes that the database
keeps before brackets in instance names, so the pin was not found (fixed in 9d81f8a).

Reading
-------

- Pass 1 took 13 to 15 minutes whether it routed 302 nets or, in run 25's route stage, all 141,563
  (13 min 9 s there): its time is that of visiting every tile, not of the nets. Pass 2 took 12 to
  13.5 minutes against 17 in run 25. The clean attempt's router took 36 min 7 s, against 41 min 47 s
  for run 25's full route.
- The markers of passes 1 to 3 (1,840 to 1,262) were cleared only in pass 4, where the router rips up
  kept wires too; the disturbed-wire removal did not prevent them. Where they lay was not read: the
  router writes its report only at the end, and ``-drc_report_iter_step`` was not set.
- DRT-1231 stopped the router when a later pass ripped up an untouched net whose pin access no longer
  matched its wire. Which nets those are is known only when the router stops on one, so each costs
  a restart of about 33 minutes. Both lay on ``u_column_delay``'s tap registers.
- The trial's routed database was not finished or signed off, so its timing, DRC and LVS are not
  measured.

The full reroute (``flow/eco_route.tcl``) stays the ECO route's default: on this machine it costs about
one route stage (46 minutes in run 25) in one attempt, while the incremental route cost 36 minutes
when it did not stop and 1 h 47 min over the three attempts here.
