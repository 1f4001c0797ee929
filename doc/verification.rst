Whitchurch-HDR verification
===========================

The testbench ``whitchurch_hdr_tb`` checks ``whitchurch_hdr`` at its ports
against output beats that the reference model computes for each case. It
drives both pixel streams, the AXI4-Lite slave, both clocks and both resets,
and it never looks inside the design. Each run reads one case, streams it into
the engine and compares every output beat, in order, with the model's beats.
The rules it checks come from the *Whitchurch-HDR interface* and the
*Whitchurch-HDR specification*. A run ends with the line ``BENCH PASS`` or
``BENCH FAIL``.

Running the testbench
---------------------

From the project root, run::

    scripts/run_bench.sh

The script builds the testbench with Verilator (``--binary --timing``) in
``build/bench`` and then runs the twelve runs listed below, one after another.
It prints the last lines of every run and ends with ``N passed, M failed``. It
exits with a non-zero status if any run failed. The build takes two to three
minutes and the twelve runs take a few seconds together. To build in another
folder, set ``BENCH_OUT`` to that folder.

Each run writes ``build/bench/NAME.log``, where ``NAME`` is the run's
plusargs without the plus signs (``test=stalls,case=stalls,seed=1``). To
repeat one run, start the binary from the project root with the same
plusargs::

    build/bench/obj/whitchurch_hdr_tb +test=stalls +case=stalls +seed=1 +period_ns=1

``+period_ns`` sets the ``clk`` period and is 1 ns by default. ``lite_clk``
runs at twice that period, with its rising edges on rising edges of ``clk``.
The sign-off bench check builds the same files and adds ``+period_ns=1`` to
each run.

The RTL instantiates the kit's integrated clock-gate cell. The kit's Verilog
model of that cell is built on a sequential UDP, which Verilator cannot read,
so the script writes a latch-and-AND model of each ICG cell that the RTL names
to ``build/bench/icg_models.sv``.

The testbench changes its inputs a quarter of a ``clk`` period after each
rising edge and samples the outputs at the edge. Verilator lets a non-blocking
assignment made by a bench process at an edge reach flops clocked by that same
edge, and the offset avoids this.

Cases
-----

The model's case generator writes one folder per case under ``tests/cases``.
Every file begins with one comment line and holds hexadecimal words, one a
line.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - content
   * - ``stimulus.hex``
     - input beat (48 bits)
     - bits 23:0 ``tdata``, 25:24 ``tuser``, 26 ``tlast``, 47:32 the idle
       cycles before the beat is offered
   * - ``expect.hex``
     - output beat (128 bits)
     - bits 95:0 ``tdata``, 96 ``tuser``, 97 ``tlast``, 123:100 the index of
       the input beat with the same two pixels
   * - ``registers.hex``
     - register write (64 bits)
     - bits 31:0 data, 39:32 offset, 63:40 the input beat at which the write
       is issued
   * - ``params.hex``
     - parameter (16 words)
     - input beats, output beats, register writes, flags (bit 0 checks the
       latency), the first frame's ``STRIPE_WIDTH`` and ``FRAME_HEIGHT``, and
       for the reset cases the first input beat and the first output beat of
       the second part, then for ``compute_reset`` the first input beat of
       the short-reset frames

The idle cycles of a beat count from the acceptance of the previous beat, or
from the start of streaming for beat 0. During them ``s_axis_tvalid`` is low.
Once a beat is offered it stays offered, with stable data, until it is
accepted. A register write is issued when its input beat is first offered.
The source waits for every issued write to complete before it offers beat 0
and before every start-of-frame beat, so that a frame always captures the
values written for it.

An output beat whose pixels are padding (the rest of a short line) carries
the input index 0xFFFFFF. Such a beat is compared like any other, but it has
no latency check.

Checks in every run
-------------------

Every run makes the following checks:

- Each output beat that the sink accepts is compared with the next beat of
  ``expect.hex`` in ``tdata``, ``tuser`` and ``tlast``. A mismatch prints the
  beat, the expected values and the actual values. After the last expected
  beat the testbench waits ``4 P + 200`` cycles and fails on any further beat.
- An output beat must not leave before the input beat with the same pixels
  has been accepted.
- Once ``m_axis_tvalid`` is high it must stay high, with ``tdata``, ``tuser``
  and ``tlast`` stable, until the beat is accepted. Only a compute reset may
  drop it.
- Where the case sets the latency flag, each output beat must be accepted
  exactly ``4 P + 70`` cycles after its input beat, with
  ``P = STRIPE_WIDTH / LANES + 32`` of that beat's frame, plus the cycles in
  which that beat itself waited at the port with ``m_axis_tready`` low. LANES
  is read from CONFIG after reset. ``m_axis_tready`` stays high in these runs
  except in the one-cycle stalls of ``narrow``.
- In every well-formed line of an enabled frame, a line's first beat must not
  be accepted earlier than ``P`` cycles after the previous line's first beat.
  At ``LANES = 1``, ``s_axis_tready`` must also be low in the cycle after each
  accepted beat other than the line's last.
- When the output is not back-pressured, every beat of a disabled frame after
  its first must be accepted in the cycle in which it is offered.
- STATUS.BUSY must read 1 once the first output beat has left.
- At the end, STATUS.COMPUTE_RESET must be 0. If the stream was well formed,
  BUSY, LINE_ERROR and FRAME_ERROR must be 0 as well. OUTPUT_STALL must be 1
  exactly when the output was stalled. The read-write registers and CONFIG
  must hold the values that the testbench's own register model predicts.
- ``awready``, ``wready`` and ``arready`` must not change between two
  ``lite_clk`` edges. The testbench reads them before it changes any AXI4-Lite
  input, an eighth of a ``clk`` period after the change, and again in the
  second ``clk`` cycle of the ``lite_clk`` cycle. A ready that follows a valid
  in the same cycle fails here.
- No output may be X or Z once reset has acted. Verilator has two states, but
  the check serves four-state simulators.
- A watchdog fails the run when no input beat is accepted and no output beat
  leaves for 20,000 cycles, or when the run exceeds
  ``100,000 + idle cycles + 8 x (input beats + output beats)`` cycles.

The testbench stops after ten errors. The first error is usually the one to
read.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run adds
   * - ``+test=workload +case=workload``
     - Full-width frames of 1024 pixels a line. Prints the figures below. The
       latency must be the same for every beat.
   * - ``+test=ratio_max +case=ratio_max``
     - Data and latency with RATIO at its maximum.
   * - ``+test=zero +case=zero``
     - Data and latency with RATIO and EPSILON at zero.
   * - ``+test=two_frames +case=two_frames``
     - Two frames of different sizes, with register writes during the first.
       Data and latency.
   * - ``+test=narrow +case=narrow``
     - The narrowest stripe, with the source always offering. Data and
       latency. At ``LANES = 1``, six one-cycle stalls of ``m_axis_tready``,
       each in the first cycle of a fresh beat, 40 cycles apart. The engine
       pushes a beat every second cycle, so the port's buffer has room for the
       next beat and the engine must not stall: the held beat leaves one
       cycle late and every later beat keeps its exact latency.
   * - ``+test=stalls +case=stalls +seed=1``
     - Random gaps in the input and heavy random back-pressure on
       ``m_axis_tready``. STATUS.OUTPUT_STALL must read 1 at the end and 0
       after 1 is written to it.
   * - ``+test=compute_reset +case=compute_reset``
     - A compute reset in the middle of the first frame's output, then
       compute resets of one and two ``clk`` cycles, described below.
   * - ``+test=lite_reset +case=lite_reset``
     - A lite reset during the first frame, described below.
   * - ``+test=registers +case=registers``
     - The register file and the status events, described below, then the
       case's frame.
   * - ``+test=errors +case=errors``
     - Line and frame errors of the kinds that the interface specification
       lists (*Frame states and errors*). STATUS.LINE_ERROR and FRAME_ERROR
       must read 1 at the end.
   * - ``+test=disabled +case=disabled``
     - A frame captured with ``CTRL.ENABLE = 0``, whose beats must all be
       accepted with nothing output, then an enabled frame.
   * - ``+test=random +case=random +seed=3``
     - Random input gaps inside lines and light random back-pressure.

The random back-pressure is drawn with ``$urandom`` after seeding it from
``+seed``. In ``stalls``, ``m_axis_tready`` is low in about a quarter of the
cycles, and a burst of up to 40 low cycles starts in about 2% of them. In
``random``, it is low in about 8% of the cycles, and a burst of up to 12 low
cycles starts in about 0.4% of them. The latency and the disabled-frame rate
are not checked under back-pressure.

Figures
~~~~~~~

The ``workload`` run prints three figures for sign-off. With
``STRIPE_WIDTH = 1024`` and ``LANES = 1``, ``P`` is 1056 cycles.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
     - value at LANES = 1
   * - ``FIGURE lanes N``
     - LANES from CONFIG
     - 1
   * - ``FIGURE line_cycles N``
     - the longest interval between the first accepted beats of two
       consecutive lines of one frame, with each line's first beat offered 32
       cycles after the previous line's last beat was accepted
     - 1056 (``P``)
   * - ``FIGURE latency_cycles N``
     - the latency, which must be the same for every beat
     - 4294 (``4 P + 70``)

Compute reset
~~~~~~~~~~~~~

The case holds two parts. Once half of the first part's output beats have
been accepted, the sink holds ``m_axis_tready`` low. Any writes that
``registers.hex`` gives for the second part's first beat are made during this
stall, because that beat is offered the moment the reset ends. About 24 cycles
later, on a ``lite_clk`` edge, ``rst_n`` goes low for five ``clk`` cycles.
The testbench then checks that:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low in every cycle that begins
  at or after the edge following the first edge at which ``rst_n`` is sampled
  low, until the reset ends;
- the beats output before the reset are a prefix of the first part, and no
  beat of the first part leaves after it;
- STATUS, read over AXI4-Lite throughout the reset, shows COMPUTE_RESET at
  least once, and shows it clear afterwards;
- the registers keep their values.

The second part's start-of-frame beat is offered in the first cycle after the
reset ends, which is the cycle that begins at the edge after the first edge
at which ``rst_n`` is sampled high. It must be accepted at the end of that
cycle. The second part is then checked with its latency.

Once the second part has left, the run makes compute resets of exactly one
and of exactly two ``clk`` cycles in twelve frames of 128 x 8 pixels. They
start at the input beat that word 8 of ``params.hex`` gives, whose writes
set STRIPE_WIDTH to 128 and RATIO and EPSILON back to their reset values.
Each reset cuts an even frame, and the odd frame after it is checked whole.
For each length, one reset falls in each of these places:

- in output row 0, with ``m_axis_tready`` high;
- in output row 0, with ``m_axis_tready`` held low from before the reset to
  after it, so that a beat waits at the port;
- just after a start-of-frame beat has been accepted, with no output leaving.

Let ``R`` be the first cycle of the reset, the cycle that begins at the edge
after the first edge at which ``rst_n`` is sampled low. The testbench checks
that:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from ``R`` until the reset
  ends;
- ``m_axis_tvalid`` stays low until the first beat of the next frame, and a
  beat held at the port is dropped only in ``R``;
- ``s_axis_tready`` is high in the first cycle after the reset, in which the
  next start-of-frame beat is offered, and the beat is accepted there;
- the next frame comes out exactly, with its latency.

These cycles are judged at the falling ``clk`` edge, because a failed design
assertion stops the simulation at the next rising edge.

The bench runs at ``LANES = 1``, since sign-off's bench may not override
parameters. The same run with the engine instantiated at ``LANES = 2`` was made
once, on a scratch copy of the bench at 06c46e3: it passed on the mended RTL
and failed on release 1.1's RTL at the first one-cycle reset (*Run records*,
run 28). It is not part of ``make ci`` or of sign-off.

Lite reset
~~~~~~~~~~

In the middle of the first frame's input, ``lite_rst_n`` goes low for four
``lite_clk`` cycles while the stream runs. In every ``lite_clk`` cycle that
begins at or after the edge following the first edge at which ``lite_rst_n``
is sampled low, until the reset ends, ``awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` must be low. A read of RATIO is offered
in the first ``lite_clk`` cycle after the reset. ``arready`` must be high in
that cycle, and the read must return the reset value 0x080. The first frame
must still come out exactly. The second frame is captured with the reset value
``ENABLE = 0`` and must produce no output. The third frame takes the writes
that ``registers.hex`` gives for it and is checked with its latency.

Register file and status events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before it streams the case, the ``registers`` run checks the register file
with exact handshake timing. From the first ``lite_clk`` cycle after the
CONFIG read to the end of the run, the testbench keeps a model of the slave's
handshake state, which it advances by the handshakes it sees. In every
``lite_clk`` cycle, five outputs must match the model:

.. list-table::
   :header-rows: 1

   * - output
     - high in a cycle when
   * - ``awready``
     - no write response is waiting and no write address is held
   * - ``wready``
     - no write response is waiting and no write data is held
   * - ``bvalid``
     - a write response is waiting, from the cycle after the second of address
       and data is taken up to its own handshake
   * - ``arready``
     - no read is in progress, a read being in progress from the cycle after
       its address is taken up to the handshake of its data
   * - ``rvalid``
     - the read in progress is in its second cycle or later

A write response is therefore due one cycle after the write is taken, and read
data two cycles after the read address. The other runs accept any legal
AXI4-Lite latency. The run checks the following, in order:

#. The reset value of every register, and CONFIG (bits 15:8 = 1, LANES of 1
   or 2, all other bits 0).
#. Round trips through CTRL, RATIO, EPSILON, STRIPE_WIDTH and FRAME_HEIGHT,
   including STRIPE_WIDTH writes of 0x800 (reads 1024), 100 and 130 (both
   read 128), and FRAME_HEIGHT writes of 7 and 9 (both read 8).
#. Byte-strobed writes, including STRIPE_WIDTH writes whose merged word is
   then clamped.
#. Writes to CONFIG and to the read-only STATUS bits, which must change
   nothing.
#. Unmapped offsets (0x1C, 0x40, 0x80, 0xFC), which must answer SLVERR and
   read 0, and must not alias a register. An offset with bits 1:0 set must
   reach its register.
#. The offset of each read-write register left on the write channel for
   eight ``lite_clk`` cycles, with ``awvalid`` and ``wvalid`` low and
   ``wdata`` changing every cycle, as a master may leave the bus between
   transfers. The register must keep its value.
#. A write and a read of RATIO, with the write address, the write data and
   the read address offered in the same cycle. Both must be taken in that
   cycle, and the read must return the written value.
#. A write response held for four cycles with ``bready`` low, and read data
   held with ``rready`` low. A second request waits behind each, and the
   readies of its channels must stay low until the response has been
   accepted. The held response must stay valid and the held data stable.
#. Writes whose data comes two cycles after the address, and the reverse. In
   each order a read of the same register is offered once in the cycle before
   the second part of the write is taken, where it must return the old value,
   and once in the same cycle, where it must return the written value. A
   further write of FRAME_HEIGHT presents its data with ``wvalid`` low for the
   first two cycles, and a read in the cycle before the data is taken must
   return the old value.
#. A stray beat while the engine waits, accepted once on a ``lite_clk`` edge
   and once between edges. Each must set FRAME_ERROR.
#. A frame of sixteen one-beat lines (128 pixels a line), which the engine
   pads with zeros. Its 1024 output beats must be zero, with ``tuser`` on the
   first and ``tlast`` on every 64th. BUSY must read 1 during it, even after
   1 is written to BUSY.
#. The W1C of LINE_ERROR against a new line error in the same cycle, which is
   described below.
#. A short line accepted between ``lite_clk`` edges, which must set
   LINE_ERROR.
#. One-cycle stalls of the output, in both ``lite_clk`` phases, each of which
   must set OUTPUT_STALL. At ``LANES = 1`` a row leaves in the ``clk`` phase in
   which its line was accepted, so the lines of this part alternate phases.
#. STATUS must read 0 after the frame. The registers are then set back to
   their reset values and the case's writes and frame follow.

A status event reaches STATUS in a lite cycle that depends on the design's
pipeline, so the testbench first locates it. Lines 1 to 3 each send one short
line accepted on a ``lite_clk`` edge and read STATUS back to back, which is
once every three lite cycles. Each line starts its reads one lite cycle later
than the last, so the three lines together cover every cycle and give the
first lite cycle ``v`` whose read shows LINE_ERROR. A read returns the value
of the cycle after the one in which it is taken, so it shows an event of its
own cycle, and the event lies in cycle ``v``. Line 4 repeats the short line
with a W1C of LINE_ERROR taken in cycle ``v``, and LINE_ERROR must stay set.
Line 5 takes the W1C in cycle ``v + 1`` as a control, and LINE_ERROR must then
read 0. The run fails if the reads of the three lines disagree.

Mutants and coverage
--------------------

``signoff run signoff/whitchurch_hdr.toml --only mutants,coverage`` runs the twelve runs against
mutants of the RTL and measures coverage; continuous integration runs it on every change. On commit
8d898ba (the CI run of 2026-12-20) the runs caught 29 of 30 mutants drawn over all modules and 20 of 20
in control logic, and reached 98.2% of lines and 100% of branches. Nine mutants were set aside by the
tool's own rule (idle SRAM pins, unused reads, scan mode) and redrawn.

Survivors were answered as follows:

- A mutant that forced the advance low whenever ``m_axis_tready`` was low (``hdr_control.sv``,
  ``!data_wait`` stuck in the held-ready advance) survived the runs of commit 80a0588: no run checked
  latency after a stall. The ``narrow`` run now stalls the output for one cycle on six fresh beats and
  checks that every later beat keeps its exact latency. A copy of the design with that mutant fails
  the run (``output beat 10 (input beat 10) latency 711 cycles, expected 710``).
- A mutant of the reset term of ``advance_color_clone`` survived on commit 7f8d98c. The reset term
  now lies in the advance shared by all six clones (commit 80a0588), and no such mutant survives.
- The one survivor (number 25 in the draw of 8d898ba, 24 in earlier draws), ``rtl/hdr_filter_pkg.sv``
  line 61: bit 29 of a partial sum inside ``square_rows``,
  stuck at 0, in the first stage's ``square_low_4``. That sum holds rows 0 to 8 of the squarer array
  of a 17-bit window sum; worked out from the window sum's range, its largest reachable value is
  786,417, below 2^20, so bit 29 is 0 for every input and the mutant changes no output. No test can catch it. The tool's proof did not finish, so it stays
  listed as a survivor.

The whole sign-off run of run 27 (*Run records*) gives the same figures, 29 of 30 and 20 of 20
mutants caught, 893 of 909 lines (98.24%) and 318 of 318 branches, with the same survivor. Nine
mutants were set aside and redrawn there too.

Checks on the netlists
----------------------

The whole sign-off run also checks the netlists against the bench and against each other. Run 27
gave these results:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - check
     - what it compares
     - result in run 27
   * - ``gatesim``
     - the twelve runs on the synthesised and on the final netlist, each from three random starts
       and from all ones
     - 24 of 24 pass; the four ``workload`` runs on the final netlist print 1,056 cycles a line
       and a latency of 4,294 cycles, as on the RTL
   * - ``equiv``
     - the final netlist with the synthesised one, by proof
     - 141 of 141 outputs, 18,028 of 18,028 registers' next states, 18,027 clocks and 18,027
       resets, 1,251 of 1,251 SRAM inputs proved equal
   * - ``rtl``
     - the final netlist with the RTL, by proof and over 64 random runs of 20,000 cycles
     - 141 of 141 outputs, 16,068 of 18,184 registers' next states, 18,109 clocks and 18,109
       resets, 1,251 of 1,251 SRAM inputs proved equal, and no difference in the random runs

Four-state reset run
--------------------

``scripts/four_state_sim.sh`` elaborates the RTL with Yosys' ``read_slang`` into plain Verilog and
runs it in Icarus with every register unknown at the start. Both resets are held for 32 ``clk``
cycles, as the interface specification asks after power-up, and every control output of the block
must be known in each of the 407 cycles after release, through 300 idle cycles and one register
read. In the own checks of run 27 no control output was unknown in those cycles. Icarus cannot
read the RTL itself, and the elaborated muxes pass an unknown select where an RTL ``if`` would take
one branch, so the run is more pessimistic than the RTL.

With a 16-cycle reset the run found ``m_axis_tuser`` and ``m_axis_tlast`` unknown for two cycles
after release, because the output padding delay line has no reset. Both are known from a reset of
18 cycles on, and ``m_axis_tvalid`` is low throughout. ``--selftest`` removes the reset of
``s_axil_bresp`` from a copy of the RTL and must see that output reported unknown. Continuous
integration runs the self-test, which runs the design first.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh`` checks the 16 scan chains on a gate-level netlist (``NETLIST``, by
default the final one, or ``ODB`` to write one from a database). It keeps the cells that can reach a
``scan_out`` with ``scan_en`` high, disconnects each scan flop's ``D`` and each clock gate's enable so
that only the scan path can make them known, and runs Icarus with the kit's combinational models and
its own models of the scan flop, the lockup latch and the clock gate. It fills the chains with zeros,
measures each chain's length from a marker, and then compares a pattern of each chain's own at every
``scan_out`` over 1,144 bits, allowing for the inversion of the ``SDFH`` flops. The chain lengths must
add up to the netlist's scan flops, and a chain must invert exactly when its length is odd.

In run 27 the simulation passed all 16 chains (18,027 flops) on the final netlist in 91 s. Eleven
chains hold 1,127 flops and five hold 1,126.

``--selftest`` swaps ``scan_in[0]`` and ``scan_in[1]`` in a copy of the netlist and must see chains 0
and 1 fail. Continuous integration runs it on the placed database. Both clocks rise together in the
run, so it does not show that the lockup latch is needed; that is left to timing in ``shift``.
Capture and the switch between shift and capture are not simulated.

What was not run or compared
----------------------------

The checks above leave the following out. The figures are those of run 27.

- The ``equiv`` and ``rtl`` checks compare with ``scan_en`` at 0 only. The 16 ``scan_out`` ports
  are not compared, so 141 of the 157 outputs are, and no netlist comparison covers shift or
  capture.
- In the ``rtl`` check, 2,116 of its 55,794 compare points (outputs, registers' next states, clocks,
  resets and SRAM inputs) rest on the 20,000-cycle random runs and not on proof. The blue filter's
  column registers are among them, so the check is not a full proof there.
- The scan shift simulation covers shift only. Capture and the switch between shift and capture are
  not simulated, and it does not show that the lockup latch is needed.
- The four-state reset run is made on the RTL as Yosys elaborates it, not on a netlist. It releases
  both resets together and holds ``m_axis_tready`` high, so no four-state run applies a reset alone
  or during back-pressure.
- The ``crossings`` check searched ``func`` only, because ``shift`` only shifts the scan chains.
