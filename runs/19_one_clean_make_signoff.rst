Run 19: one make signoff from an empty build folder
===================================================

:Commit: 54a6e70 (flow), RTL frozen at e827bba
:Made by: ``make signoff`` at ``NUM_CORES=12`` in a clean checkout of 54a6e70 with an empty build
          folder, under ``/usr/bin/time -v``
:Stage reached: detailed route and the ECO; the ECO's full reroute was stopped, so no final database and no
               sign-off run
:Decided: the sparser M1-M2 connection (router peak 32.4 GB against 43.5 GB, same time); the
          ECO's three remaining reasons to change the block, traced and fixed for the next run

Four changes were made against run 18, each at the cause that run 18's record traced:

- The M1 and M2 follow-pin rails are joined by one V1 cut every 0.54 um (``flow/pdn.tcl``), in
  place of pdngen's full arrays: 3.9 million cuts made 94% of the router's fixed V1 shapes, which
  every routing worker loads into its checker.
- The tree stage moves the driver of each clock net that clocks a port register and reads over
  45 ps at SS to the centre of the net's sinks, before the split (``eco_centre_clock_drivers`` in
  ``flow/eco_procs.tcl``). Run 18's ECO split such a net (``clknet_4_13_0_clk_regs``, 70.1 ps on the
  extracted route) and so put ``u_stream_out.port_valid`` 85 ps from the port registers' mean.
  That net was a leaf net of four registers and a dummy load, driven from its south-east corner
  with ``port_valid`` about 75 um away, not a trunk net as run 18's record said: the four buffers on
  it in the final database were the ECO's.
- Global routing repairs slews and loads 10% under their limits and setup to 5 ps
  (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``, ``GRT_SETUP_SLACK_MARGIN`` in ``flow/route.mk``), since
  run 18's ECO found 11 pins up to 7% over the slew limit on the extracted route.
- The ECO passes the routed block on unchanged when setup and hold are met, no slew, load or
  fanout limit is broken and no clock pin is over the limit at which its own split would act
  (62 ps on a net that clocks a port register, 50 ps on the others). Run 18's ECO would have
  stopped at the 50 ps limit for every net.

``make signoff`` also runs the own checks and the scan shift simulation beside the sign-off run
now, on the three cores that it leaves free.

Before the run, ``flow/eco.tcl`` with the new pass condition was run on run 18's routed database
(``5_3_fillcell.odb``) in a scratch folder and stopped after its checks: worst setup +2.5 ps, hold
+0.8 ps, 11 slew violations, worst clock pin 48.8 ps on the plain nets and 70.1 ps on those that
clock a port register (one pin over 62 ps), so it would not have passed. On the same database,
extracted, the tree report read the ``clk`` port registers 48.4 ps from their mean at SS (late
arrivals, which read about 5% above sign-off's midway figures) before the ECO.

The machine ran slower than in run 18 through the whole run: single-threaded steps took 20% to
40% longer with identical results (pin placement 16.5 s against 23.5 s, global placement 8 min
5 s against 15 min 29 s for the same 1,588 iterations and the same final congestion).

Tree
----

The placement is run 18's to the cell (the same iterations, congestion and area at every step),
so the tree differs only by the centring. The centring moved four drivers and kept all four
(``19/cts_log_excerpt.txt``, SS, placement estimates):

.. list-table::
   :header-rows: 1

   * - net
     - worst clock pin before
     - at the centre of its sinks
   * - ``clknet_4_3_0_clk_regs``
     - 46.7 ps
     - 29.8 ps
   * - ``clknet_4_13_0_clk_regs``
     - 56.2 ps
     - 39.7 ps
   * - ``clknet_4_5_0_clk_regs``
     - 49.9 ps
     - 31.8 ps
   * - ``clknet_4_7_0_clk_regs``
     - 58.6 ps
     - 45.1 ps

``clknet_4_7_0_clk_regs``, which run 18 split into two clusters because it read over the 58 ps
guard, now stays whole. The split added 72 ``BUFx12`` (run 18: 74).

.. list-table:: Tree at SS on placement estimates (``flow/tree_report.tcl``)
   :header-rows: 1

   * - figure
     - run 18 after repair
     - run 19 after repair
   * - ``clk`` insertion, mean (min to max)
     - 410.8 ps (278 to 509)
     - 410.8 ps (278 to 509)
   * - ``clk`` global skew
     - 231.1 ps
     - 231.1 ps
   * - port registers from their mean (215)
     - 45.1 ps
     - 46.0 ps
   * - clock pins over 50 ps, worst
     - 3, 60.6 ps
     - 2, 60.6 ps (``delaynet_58_clk``, which drives a clock gate)

The centred nets' sinks arrive about 10 ps later, so ``u_stream_out.port_valid`` and
``u_stream_out.skid_valid`` now read 38.5 and 35.9 ps after the mean, and the port balance found no
nearer leaf net for them within 30 um. The repair after the tree found 167 setup and 2,829 hold
endpoints and inserted 5,726 hold buffers, ending at +0.13 ps setup and +7.28 ps hold on
placement estimates. The stage took 38 min 48 s, 2.9 GB at peak.

Global route
------------

The port balance under the built tree's SDC read 39.2 ps of spread and moved two registers, to
29.1 ps. The global route had no overflow (16.89% of the resources, 893,866 um). Its repair fixed
54 slew violations with the 10% margin (23 resized, 53 buffers) and then setup (418 endpoints, 182
buffers, 901 cells resized, 145 pins swapped) to +5.05 ps and hold (891 endpoints, 899 buffers)
with its 12 ps margin, in 31 minutes. No antenna violation was left. On the global-route estimate
after legalisation setup read +4.52 ps and hold +11.34 ps. The stage took 51 min 26 s, 4.5 GB at
peak (``19/grt_log_excerpt.txt``).

.. list-table:: At SS on the global-route estimate
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup WNS, ``func``
     - -1.44 ps
     - +4.52 ps
   * - hold WNS, slow and fast together
     - +11.95 ps
     - +11.34 ps
   * - ``clk`` insertion, global skew
     - 431.3 ps, 250.3 ps
     - 425.5 ps, 249.8 ps
   * - port registers from their mean
     - 42.7 ps
     - 43.6 ps
   * - clock pins over 50 ps, worst
     - 35, 70.4 ps
     - 13, 64.9 ps (``delaynet_58_clk``)

Detailed route
--------------

The route stage routed the block with no violation left after five passes
(``19/route_log_excerpt.txt``). The router's fixed V1 shapes fell from 4.15 million to 0.53
million, and its memory by a quarter, at the same time:

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - V1 shapes in the router's region query
     - 4.15 million
     - 0.53 million
   * - markers after passes 0, 1, 2, 3, 4
     - 25,729, 2,425, 1,203, 41, 2 (0 after pass 6)
     - 25,959, 2,314, 1,208, 37, 0
   * - pass 0, pass 1
     - 38 min at 40.8 GB, 46 min at 43.5 GB
     - 38 min at 30.0 GB, 46 min at 32.4 GB
   * - router, stage
     - 1 h 51 min, 2 h 3 min
     - 1 h 51 min, 2 h 3 min
   * - router peak, stage peak (process)
     - 43.5 GB, not kept
     - 32.4 GB, 33.2 GB
   * - wire, vias
     - 690,671 um, 1,231,720
     - 690,920 um, 1,231,406

The machine as a whole read 32.9 GB in use at most during the run (``free`` once a minute). The
router kept 28 to 32 GB after its first pass, so most of its memory is still held by the workers'
checkers (M1's 2.94 million shapes are the cells' own pins and rails). The layout picture
(``19/layout.png``) is the routing view of the route stage's database.

ECO on the routed database
--------------------------

``make eco`` (9 min 48 s) extracted the routed block and found three reasons to change it
(``19/eco_log_excerpt.txt``):

- Hold at SS: -2.66 ps from ``s_axis_tlast`` to ``u_stream_in.mode[1]`` and -1.61 ps at
  ``u_control.frame_error_event`` (64 endpoints under the ECO's 8 ps margin); at FF the worst was
  +3.44 ps. The traced path: the port's buffer (``input119``, ``BUFx2``) drives 16.2 fF at 83 ps,
  and the register sits on ``clknet_4_5_0_clk_regs``, one of the four centred nets, clocked at
  460.0 ps against 350.1 ps at the input delay's reference pin. The global-route estimate had put
  every endpoint at +11.34 ps or more, so this one lost over 14 ps in routing, more than the 12 ps
  margin. ``u_control.frame_error_event`` was not traced.
- Slew at SS: four pins over 320 ps, up to 344.1 ps, all on the 97 um net of
  ``u_color_refine.u_red_filter.g_lane[0].variance_base_4[8]`` (an ``SDFHx1`` output that drives two
  gates at the far end and a scan input beside it). On the global-route estimate it read 275.9 ps at
  the driver and 283.5 ps at the far pins, under the 10% margin's 288 ps; its extracted wire
  capacitance was 18% above the estimate (22.90 against 19.42 fF).
- Clock-pin slew: ``delaynet_58_clk`` read 50.4 ps, over the split's 50 ps. That net drives a clock
  gate (``u_green_refine.u_column_delay``), which the tree stage leaves alone on purpose, but the
  ECO's split did not, so it put a buffer ahead of the whole gated subtree.

On nets that clock a port register the worst clock pin read 43.5 ps (run 18: 70.1 ps), so the
centring removed the split that had made run 18's port-skew miss. Setup read +11.1 ps (run 18:
+2.5 ps). The ECO inserted one clock buffer, six slew buffers, one resize and 65 hold buffers
(73 cells, 144 nets), and ``make eco-route`` started the full reroute, which takes about two hours
at this size. It was stopped, since it and the sign-off run could not have ended within the
session.

Fixes for the next run, each at its traced cause:

- The registers that the input ports reach get 12 ps more hold uncertainty in the flow's repairs
  after the tree and at global routing (``PORT_HOLD_EXTRA_PS``, as the SRAM inputs have), so that
  their hold is repaired to 22 and 24 ps there. There are 215 such registers.
- The global-route repair fixes slews 20% under the limit (``GRT_SLEW_MARGIN``), which the traced
  net (283.5 ps against 256 ps) would not have passed.
- The ECO never splits a net that drives a clock gate, and leaves such nets out of its pass
  condition, as the tree stage does.

A trial of the new global-route rules on run 19's tree database (``4_cts.odb``, so without the
tree stage's new hold uncertainty; 12 threads, in a scratch folder) read 215 input-register clock
pins at 20 ps of hold uncertainty, repaired 109 slew violations at the 20% margin (45 resized, 162
buffers, against 54, 23 and 53 at 10%), setup on 398 endpoints to +5.05 ps (177 buffers) and hold
on 1,461 endpoints with 1,529 buffers (against 891 and 899), in 38 minutes of repair against 31.
Whether the traced slew net and the input paths now clear the extracted route was not measured,
since the trial was not routed.

Time and memory
---------------

The run started at 13:28:48 from an empty build folder. The machine was slower than in run 18
throughout (see above), so the stages took longer for the same work:

.. list-table:: Stages of run 19 at 12 threads (from the logs' times)
   :header-rows: 1

   * - stage
     - time
     - run 18
     - peak memory
   * - ``synth``, ``floorplan``
     - 7 min 50 s
     - 7 min
     - 1.9 GB
   * - ``place``
     - 16 min 21 s
     - 22 min with the next two
     - 2.3 GB
   * - ``detail-place``
     - 18 min 0 s
     -
     - 1.4 GB
   * - ``repair-place``
     - 2 min 48 s
     -
     - 1.6 GB
   * - ``cts``
     - 38 min 49 s
     - 34 min
     - 3.0 GB
   * - ``grt``
     - 51 min 28 s
     - 47 min
     - 4.5 GB
   * - ``route``
     - 2 h 3 min 30 s
     - 2 h 3 min
     - 33.2 GB
   * - ``eco``
     - 9 min 48 s
     - 10 min
     - 5.0 GB (machine, sampled)
   * - up to the end of the ECO
     - 4 h 28 min 34 s
     - about 4 h 0 min
     - 33.2 GB

Had the ECO passed the block on, ``finish`` (4 min in run 18) and the sign-off run (45 min) would
have brought this run to about 5 h 18 min, over the five-hour aim on this slower machine and about
4 h 50 min at run 18's speed. The route stage is 46% of the whole: with its memory at 33 GB, the
next run can give the router more threads.

Not run
-------

Not run: ``finish``, the sign-off run, the own checks and the scan shift simulation on run 19, the
ECO's full reroute (stopped), and any check of the IR drop with the sparser M1 to M2 connection.
The ECO with the fixes above was started on a copy of this route's database to see its checks run.
