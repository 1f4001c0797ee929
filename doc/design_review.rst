Design review
=============

This table holds the faults found in the plan before design work, from the
requirements and the plan alone, and the cases of a second reading worked by
hand later. Each row
gives the failing case, its severity, the fix in the specification or the
design, and the test or run that shows the fix. The bench runs are those of
``scripts/run_bench.sh``. All twelve passed in the whole sign-off run of run 18
(*Run records*), on the RTL and, in the ``gatesim`` check, on the synthesised
and the final netlist. Where no test covers a case or part of one, the last
column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A column sum over five rows of coefficients cannot be updated line by
       line, because the coefficient that leaves the sum is stored nowhere.
       Storing four rows of ``a`` and ``b`` would need twelve SRAMs.
     - high
     - Recursive sums ``S(c) = a(c) + S(c-1)/2`` per column, 16 bits each for
       ``a`` and ``b`` in one 32-bit field pair. The first row of a frame
       starts from ``2a``. Rounding, formats and the divisor 10 are in the
       specification.
     - Model test ``column_sum_matches_closed_form`` of
       ``model/test_model.py``, which runs the update over a whole frame
       against its closed form. Every bench run compares every output beat
       with the model.
   * - The coefficient mean needs ``a(x+2)``, whose own window reaches
       ``x+4``, so a stage looks four columns ahead, not two.
     - high
     - The latency budget counts six columns of lookahead a stage (guide and
       tentative value one, window two, coefficient mean two, residual one)
       and fixes the total at ``4 P + 70`` for both LANES values.
     - Bench figure ``latency_cycles`` of the ``workload`` run against the
       sign-off goal ``latency_margin_cycles``. Run 18 measured 4,294 cycles,
       2 cycles inside the goal.
   * - The row buffer held 12-bit raw rows while the live row arrived scaled,
       so a window mixed scales (RATIO 8.0 turns 1,000 into 8,000).
     - high
     - The row buffer stores the fused, scaled 16-bit value ``F`` of every
       row. The exposure tag is one bit a row in the control unit.
     - Bench runs ``workload`` (RATIO 8.0) and ``ratio_max`` (RATIO 0xFFF,
       saturating).
   * - A compute reset while ``m_axis_tready`` is low leaves every clock gate
       closed, so the gated valid bits never see the reset and old beats leave
       afterwards.
     - high
     - The cloned reset is ORed into every clock-gate enable of its domain.
     - Bench run ``compute_reset`` (reset during back-pressure), also on
       both netlists from three random starts and from all ones (``gatesim``,
       run 18). The four-state run of ``scripts/four_state_sim.sh`` starts
       with every register and clock-gate latch unknown and finds no control
       output unknown in the 407 cycles after a 32-cycle reset (own checks,
       run 18). That run holds ``m_axis_tready`` high, so no four-state run
       applies the reset during back-pressure.
   * - Two lanes need about 90 multipliers and a delay line, close to 100,000
       cells against the planned 50,000.
     - high
     - LANES = 1 is the expected build; the budgets and SRAM slots are worked
       for both values, and the first synthesis counts both.
     - Cell counts by module at the first synthesis for both LANES values
       (run 01, tables from ``scripts/cells_by_module.py``).
   * - One set of shadow registers serves two frames: the next frame starts
       while the last row of the old one is still in the second stage.
     - medium
     - One snapshot is taken at the start-of-frame beat, and each region loads
       its own copy from it when the start-of-frame token reaches the region.
     - Bench run ``two_frames`` (back to back, different settings, writes in
       mid-frame).
   * - Reading the second stage's SRAMs in the first stage's beat would hold
       about 13,700 bits in flops and stretch the write lag to about 62
       cycles.
     - medium
     - The second stage reads G1 and C0 to C3 at its own column. Only the
       shared row-buffer and G0 data travel through a delay line.
     - Cell counts by module (run 01, ``scripts/cells_by_module.py``). The
       assertion in ``hdr_sram`` that a read and a write never meet in one
       cycle is checked in every bench run.
   * - At a 64-pixel stripe a word can be read by the next line before the
       second stage has written it.
     - medium
     - STRIPE_WIDTH is at least 128, and every line slot has 32 tail cycles,
       so the shortest line period (160 cycles at LANES = 1) exceeds the write
       lag of at most 40 cycles.
     - Bench run ``narrow`` (128 pixels, the source always offering).
   * - The first rows of a frame need refined rows above the top, and the
       SRAMs then hold another frame or power-up contents.
     - medium
     - Rows outside the frame are mirrored inside each stage's own window, and
       the column sums start from ``2a``, so no SRAM word is used for a row
       above the top.
     - Bench runs ``two_frames`` and ``narrow``, each of which sends two
       frames back to back. Gate-level runs from three random starts and from
       all ones pass on the synthesised netlist and on the final netlist of
       run 18 (``gatesim``, 12 of 12 runs on each).
   * - The kit's model of fakeram_256x128 ORs each write into the old word.
     - medium
     - The project's own model replaces the word and drives unknown data after
       a cycle with chip enable low. It is the macro's model everywhere.
     - Every bench run rewrites every word each line. The SRAM unit test
       (``scripts/run_sram_unit.sh``) passes on the project's model, and its
       ``--stock`` run on the kit's model must fail (CI step
       ``unit-sram-stock-fails``).

Second review
-------------

Cases worked by hand from the plan and the requirements, with nothing run. Each
was then checked against the design as it stood and given a directed test.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A stall in the cycle after an SRAM read: a read register that moves only
       with the advance enable misses the word, chip enable is low in the
       stall, and the register later captures unknown data.
     - high
     - ``hdr_sram`` captures the read data in the cycle after every read, from
       a registered copy of the read request, whatever the advance enable
       does, and holds it until the pipeline takes it (Advance and stalls).
     - SRAM unit test of ``scripts/run_sram_unit.sh`` (stall in the cycle
       after a read, X checks on the held word); bench run ``stalls`` (random
       output back-pressure and input gaps in mid-line).
   * - Settings written between the start of a frame and the arrival of its
       token at the second stage give one frame two EPSILON or STRIPE_WIDTH
       values; a lite reset in that interval loads defaults into the later
       regions.
     - high
     - One snapshot of every setting is taken on ``clk`` when the
       start-of-frame beat is accepted; each region loads only from that
       snapshot when the token arrives.
     - Bench runs ``two_frames`` (writes in mid-frame, two frames with
       different settings) and ``lite_reset`` (lite reset in mid-frame).
   * - At LANES = 1 a two-entry input buffer accepts beats every cycle while
       the pipeline takes one every two cycles, so latency grows within a
       line.
     - high
     - At LANES = 1, ``s_axis_tready`` is low for the cycle after each
       accepted beat (interface specification, input stream).
     - Bench run ``narrow`` with the source always offering: every output
       beat's cycle is checked against the model's fixed latency.
   * - No rule for the input after a compute reset in mid-frame or after a
       short frame: waiting with ``tready`` low hangs the source, and
       processing mid-frame beats counts lines wrongly.
     - medium
     - After any reset or frame error, beats are accepted and discarded until
       a start-of-frame beat; an early start of frame ends the old frame and
       restarts every counter (specification, errors and resets).
     - Bench runs ``compute_reset`` (reset in mid-frame with the source
       sending) and ``errors`` (short frame, early start of frame).
   * - A one-cycle error pulse on ``clk`` can fall between two ``lite_clk``
       edges and never reach the sticky STATUS bit; line periods of even
       length keep a directed test on one phase.
     - medium
     - Every status event is held for two ``clk`` cycles before it crosses,
       so exactly one ``lite_clk`` edge samples it.
     - Bench run ``registers`` raises each event in both clock phases and
       checks STATUS.

Release and ``frame_done`` ECO
------------------------------

The plan's release and first functional ECO, with the hold and insertion aims that came with them, were
reviewed from the requirements, the plan and the built design's interface and specification, by working
concrete cases through them. The fixes are in the plan, the interface text of the ECO
(``eco/frame_done/interface.patch``) and the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Two enabled frames back to back at full rate: the next frame is captured about 36 cycles before
       the last output beat of the one before, so BUSY never falls and a FRAME_DONE built from its fall
       is never set while streaming. No signal marks a frame's last beat at the port.
     - high
     - A frame-last mark travels with the last column of the frame's last output row to the port, and
       FRAME_DONE is set when that beat is accepted. BUSY is stated to stay high across back-to-back
       frames.
     - ECO bench run ``two_frames`` on the patched copy: FRAME_DONE set after each frame with a W1C
       between them, BUSY read 1 throughout (``make frame-done-bench``).
   * - A frame that a start of frame ends early (lines 0 to 99 of 1,080, 200 idle cycles, then a start
       of frame): its last output row leaves about 130 cycles before the engine knows that the frame
       has ended, so a FRAME_DONE at its own last beat cannot be built.
     - high
     - A frame ended early never sets FRAME_DONE. FRAME_ERROR alone reports it.
     - ECO bench run ``errors``: frames cut with idle gaps shorter and longer than the 70-cycle latency
       tail set no FRAME_DONE, and the whole frames after them do.
   * - Release 1.1 taken from run 25 keeps +1.0 ps of hold at FF on a scan path into RB0's read-data
       register. Timed flat at the top with 4 to 6 ps lost, that is -3 to -5 ps, and the same limits
       would let the ECO keep it.
     - high
     - Release 1.1 comes from a clean run with at least 5 ps of hold at FF in both modes, from hold
       margins by class of clock path (*Floorplan*, "Hold margin"), and the ECO is held to the same
       figure.
     - Run 27, the clean ``make signoff`` of release 1.1 (*Run records*). The ECO's sign-off run has
       not been made.
   * - The ECO's route: the default ECO route removes every wire (about 141,500 nets rerouted), and run
       26's incremental route stopped twice on DRT-1231 at untouched nets and was never signed off.
     - high
     - The ECO routes incrementally, with the disturbed nets and the DRT-1231 nets unrouted too, and
       bounds ``nets_rerouted`` from its measured trial. If that route cannot finish, the full reroute
       is used and the figure is recorded without a bound.
     - The ECO's trial and sign-off runs, not yet made.
   * - The event path needs at least two new ``clk`` flops and one ``lite_clk`` flop. All three in
       chain 15 make it 1,129 flops against 1,126, a ``clk`` flop among the ``lite_clk`` flops has no
       lockup latch, and an unstitched SDFH fails the shift simulation.
     - medium
     - Every new register is a scan flop. The ECO adds four ``clk`` flops and one ``lite_clk`` flop.
       The ``lite_clk`` flop joins chain 15's ``lite_clk`` segment and each ``clk`` flop a different
       one of the 1,126-flop chains 11 to 14, ahead of any lockup latch, so every chain ends at 1,127.
     - The ECO's chain report and the scan shift simulation on its netlist, not yet run.

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A compute reset of exactly one cycle while output row 0 leaves: the sequencer's and the
       regions' reset clones were registered from the entry register, so they were high one cycle
       after it. In the first cycle after the reset a beat of the killed frame left the port (or fell
       unaccepted in the next cycle under back-pressure), ``s_axis_tready`` rose a cycle late, and the
       input region took an advance worked out before the reset.
     - high
     - Every clone is registered from the sampled reset beside the entry register, so the sequencer,
       every region and both ports enter and leave reset in the same cycles. An assertion holds the
       clones equal to the entry register.
     - Bench run ``compute_reset``: resets of exactly one and two cycles while output rows leave, with
       ``m_axis_tready`` high and held low across the reset, and just after a start of frame, each
       followed by a start of frame in the first cycle after the reset and a frame checked whole. It
       fails on release 1.1's RTL, and passed on the RTL and in the gate-level runs of run 28's final
       netlist. At ``LANES = 2`` run once on a scratch copy of the bench (*Run records*, run 28).
   * - The hand-off constraints set only ``SIGNOFF_MODE``, so read on the hand-off netlist and
       parasitics in a session of their own the clocks stayed ideal and every port budget counted
       from the ideal edge, about 391 ps (``clk``) and 399 ps (``lite_clk``) at SS before the mean
       arrival that sign-off used.
     - medium
     - ``make handoff`` sets ``clock_tree_built`` in each file beside ``SIGNOFF_MODE`` and reads each
       file on the final netlist, failing on a clock that is not propagated.
     - ``scripts/handoff_sdc_check.tcl`` in ``make handoff``, and ``make handoff-sdc-selftest``, which
       sees it fail on a file without the setting; both as required on run 28's final netlist and SPEF.
   * - On the routed database a scan-enable net's far load, a clock gate's clone 275 um from its
       driver, read 440.9 ps of slew against 320, and the ECO stage's repair, which after
       ``read_spef`` times on wire-load estimates, did not see it.
     - high (a sign-off miss)
     - The ECO stage buffers the far pins of each data net over the limit on the extracted
       parasitics, halfway along a path from the driver that misses the SRAMs.
     - Sign-off's electrical group on run 28: worst slew 258.1 ps at SS, none over.
