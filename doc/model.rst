Whitchurch-HDR reference model
==============================

The reference model computes the output of Whitchurch-HDR bit for bit from the
raw input stream. It follows the pixel arithmetic of the *Whitchurch-HDR
specification* and the stream, frame and register behaviour of the
*Whitchurch-HDR interface*. It is written in Python 3.11 with plain integers
and the standard library only, so you can run it anywhere without installing
packages. The testbench cases in ``tests/cases`` are generated from it.

Arithmetic functions
--------------------

The datapath steps are exposed as separate functions, so that unit tests of
single RTL blocks can use them directly. All arguments and results are
integers.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``scale(u, short, ratio)``
     - ``v``, the pixel at long-exposure scale
   * - ``fuse(u, v, short, row, v_above, short_above)``
     - ``F``, where ``v_above`` and ``short_above`` belong to row ``row - 2``
   * - ``mirror(index, size)``
     - the index reflected about the edge pixel
   * - ``reciprocal(den)``
     - ``(y1, e)``, with ``(65535, 0)`` for ``den = 0``
   * - ``coefficients(s_i, s_p, s_ii, s_ip, epsilon)``
     - ``(a, b)`` from the window sums
   * - ``window_coefficients(guide, inputs, epsilon)``
     - ``(a, b)`` from two 5x5 lists of reduced 12-bit values ``i`` and ``q``,
       rows ``dy = -2..2`` and columns ``dx = -2..2``
   * - ``column_sum(value, previous, first_row)``
     - the recursive column sum ``S`` with its clamp
   * - ``filter_result(sums_a, sums_b, guide_centre)``
     - ``q`` from the five sums at ``mx(x-2) .. mx(x+2)``
   * - ``residual_result(q_centre, q_left, q_right, sample_centre, sample_left,
       sample_right, sample_site, corrected_site)``
     - the refined value of one site

Frames
------

``process_frame(raw_rows, short_flags, ratio, epsilon)`` runs one frame of
12-bit raw rows through both stages. The frame size is taken from the lists.
The result holds every intermediate as a list of rows:

- ``V``, ``F``, ``I1`` and ``T_G`` of the input and first stage;
- ``G``, ``R`` and ``B``, the refined planes ``G'``, ``R'`` and ``B'``;
- ``T_R`` and ``T_B`` of the second stage;
- ``green``, ``red`` and ``blue``, each with ``a``, ``b``, ``S_a``, ``S_b``
  and ``q``.

Each stage refines its rows from the top down, so that a window reads refined
values above its centre and tentative values from the centre down, as the
hardware does.

Stream
------

``run_stream(beats, register_writes, lanes)`` models the ports. A beat is
``(tdata, tuser, tlast)``, optionally followed by a gap that the model ignores.
A register write is ``(beat, address, data)``, optionally with a byte strobe,
and lands before the input beat with that index is taken. The address
``LITE_RESET`` stands for a lite reset, which returns every register to its
reset value. ``lanes`` only sets the CONFIG value, because the function does
not depend on it.

Each output beat carries ``data`` (the 96-bit ``m_axis_tdata``), ``user``,
``last`` and ``index``, the number of the input beat that carried the same two
pixels. A beat of zero padding after a short line has no input beat, and its
index is 0xFFFFFF.

The model waits for a start of frame, captures the configuration at that beat,
and drops disabled frames. A short line is padded with zero pixels, a long line
is cut at ``STRIPE_WIDTH / 2`` beats and its surplus dropped up to the next
``tlast``. An early start of frame ends the old frame, which then outputs only
the rows that had left the engine, that is all but the last four rows it
received. The ``StreamModel`` class behind ``run_stream`` also counts line
and frame errors.

Running a case
--------------

To run the model on a case, check it against the expected beats and write the
intermediates for debugging, use::

    python3 model/hdr_model.py --case tests/cases/workload --dump build/model/workload

The dump folder gets one text file per frame and quantity, for example
``frame0_green_S_a.txt``. Its first line names the frame and the quantity, and
each further line holds one row as space-separated decimal values. The
quantities are ``V``, ``F``, ``I1``, ``T_G``, ``G``, ``T_R``, ``T_B``, ``R``,
``B`` and, for each of ``green``, ``red`` and ``blue``, ``a``, ``b``, ``S_a``,
``S_b`` and ``q``. Frames are numbered in the order in which they are output.

The case files do not record a lite reset. For the ``lite_reset`` case the
command places it before the first beat of the second part, and you can move
it with ``--lite-reset BEAT``.

Case files
----------

Each case is a folder ``tests/cases/<case>`` with four files for
``$readmemh``. Every file starts with a ``//`` comment line that marks it as
generated.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - fields
   * - ``stimulus.hex``
     - input beat, 12 digits
     - [23:0] tdata, [25:24] tuser, [26] tlast, [47:32] idle cycles with
       ``tvalid`` low before the source offers the beat
   * - ``expect.hex``
     - output beat, 32 digits
     - [95:0] tdata, [96] tuser, [97] tlast, [123:100] input beat index
   * - ``registers.hex``
     - AXI4-Lite write, 16 digits
     - [31:0] data, [39:32] address, [63:40] beat index at whose first offer
       the write is issued
   * - ``params.hex``
     - word, 8 digits, 16 lines
     - 0 stimulus beats, 1 expected beats, 2 register writes, 3 flags (bit 0
       latency checked), 4 and 5 STRIPE_WIDTH and FRAME_HEIGHT of the first
       frame, 6 first beat and 7 first expected beat of the second part, 8 to
       15 zero

The gap of beat 0 counts from the start of streaming. Writes at beat index 0
complete before streaming starts. Every other write is placed away from any
start-of-frame beat, because a write issued when that beat is offered races
the capture.

Cases
-----

Every case begins with writes of CTRL, RATIO, EPSILON, STRIPE_WIDTH and
FRAME_HEIGHT at beat 0. Lines start 32 idle cycles after the previous line
unless noted, and the exposure tags run long, long, short, short unless noted.
The cycle counts are estimates at ``LANES = 1``.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - RATIO, EPSILON
     - what it covers
     - latency
     - cycles
   * - workload
     - 2 of 1024 x 12
     - 0x400, 16
     - gradients, edges, stripes, a clipped highlight that fusion replaces,
       noise
     - yes
     - 33,800
   * - ratio_max
     - 256 x 8
     - 0xFFF, 0xFFFF
     - short pixels that saturate at 65535, clipped long pixels
     - yes
     - 3,500
   * - zero
     - 128 x 8
     - 0, 0
     - flat areas with ``den = 0``, short rows scaled to 0
     - yes
     - 1,900
   * - two_frames
     - 512 x 8, then 128 x 10
     - 0x200, 64, then 0x100, 4
     - settings written during frame 1 that take effect at frame 2
     - yes
     - 8,800
   * - narrow
     - 2 of 128 x 8
     - 0x180, 32
     - a source that always offers (no gaps)
     - yes
     - 3,800
   * - stalls
     - 256 x 10
     - 0x280, 8
     - random gaps of 0 to 5 cycles inside lines
     - no
     - 7,200
   * - compute_reset
     - 256 x 10, then 256 x 8, then 12 of 128 x 8
     - 0x200, 16, then 0x080, 16
     - part 1 for the compute reset, part 2 checked in full, then frames for
       the compute resets of one and two cycles, every second one cut
     - no
     - 22,600
   * - lite_reset
     - 3 of 256 x 8
     - 0x300, 16, then 0x240, 24
     - a lite reset in frame 1, frame 2 dropped, frame 3 rewritten
     - yes
     - 10,400
   * - registers
     - 128 x 8
     - 0x0C0, 16
     - data for the register tests
     - yes
     - 1,900
   * - errors
     - 4 of 128 x 10
     - 0x200, 16
     - short line, long line, stray start-of-frame flag, early start of
       frame, surplus lines
     - no
     - 7,900
   * - disabled
     - 2 of 128 x 8
     - 0x200, 16
     - frame 1 with ENABLE 0, frame 2 after a write of ENABLE 1
     - yes
     - 3,800
   * - random
     - 280 x 10
     - 0xA87, 0x902D
     - seeded size, settings, content, exposure tags and gaps
     - no
     - 6,500

In ``compute_reset`` the FRAME_HEIGHT of part 2 is written during line 1 of
part 1, before the reset. Part 1 is complete in the stimulus and its expected
beats are all listed. The twelve short-reset frames follow part 2, from the beat
that word 8 of ``params.hex`` gives, where RATIO, EPSILON and STRIPE_WIDTH are
written. Each is complete in the stimulus, and the bench cuts every even one. In ``lite_reset`` the settings of frame 3 are written
during the last line of frame 2, which is dropped, so that they are in place
before frame 3 starts. In ``disabled`` the write of ENABLE 1 falls in line 3 of
frame 1.

In ``errors`` the first frame has a short line 2 (``tlast`` on beat 40), a long
line 4 followed by three surplus beats, and a start-of-frame flag on beat 10 of
line 6. The second frame is cut after 6 lines by the start of the third, and
only its rows 0 and 1 are expected. The third frame is followed by three lines
without a start of frame, which are dropped.

Regenerating the cases
----------------------

The generator is deterministic, with a fixed seed for every case. To write
all cases again, or only some of them, use::

    python3 model/gen_cases.py
    python3 model/gen_cases.py errors random

It prints one line per case with the beat counts, the estimated cycles and how
often ``den = 0``, fusion and saturation occur. To check that the committed
cases match the model, use::

    python3 model/gen_cases.py --check

This regenerates every case into a temporary folder, lists each file that
differs and exits with 1 if any does. Never edit a case by hand.

Self-test
---------

``python3 model/test_model.py`` runs the model's own tests and ends with a
line such as ``24 passed, 0 failed``. It exits with 1 on any failure. Every
check is run once on the model and once on a deliberately faulty variant
(for example a truncating column-sum update or a reciprocal without its
Newton step), where it must report a failure.

.. list-table::
   :header-rows: 1

   * - check
     - bound or rule
   * - column sums against their closed form, over a frame and extreme columns
     - ``0 <= S - closed form < 1``
   * - reciprocal for every ``m16`` at ``e = 15`` and sampled ``den`` for
       ``e = 0..33``
     - relative error below 2^-13 (worst 2^-13.24)
   * - seed table
     - every entry, ``SEED[0] = 65028``, ``SEED[63] = 32897``
   * - scaling, fusion, mirroring
     - saturation at RATIO 0 and 0xFFF, fusion only from row 2, both edges
   * - flat window with EPSILON 0
     - ``den = 0`` gives ``a = 0``, a flat frame keeps its level within 16
   * - window path
     - ``window_coefficients`` matches the frame's ``a`` and ``b``
   * - stream
     - ``run_stream`` matches ``process_frame``, and the error rules hold
   * - registers
     - clamps, strobes, responses and reset values

The column-sum bound follows from the update. ``(S + 1) >> 1`` exceeds
``S / 2`` by 0 or 1/2, and the excess of row ``c - 1`` is halved at row ``c``,
so the excess stays within ``1/2 + 1/4 + ... < 1``. The clamp never acts
while ``|a| <= 16384``, because the sum then stays within ``2 |a|``.
