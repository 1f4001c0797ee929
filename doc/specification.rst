Whitchurch-HDR specification
============================

Whitchurch-HDR turns an interleaved-exposure RGGB Bayer stream into full-colour
RGB at long-exposure scale. It is a hard macro for ASAP7 that runs at 1.0 GHz,
and two copies sit in the application processor, one per main-camera ISP pipe,
beside the pixel-stream spine between the sensor front end and the tone mapper.

The engine takes 12-bit raw pixels two at a time, scales the short-exposure
rows to long-exposure scale, and runs two refinement stages in one pass. The
first stage estimates green at every pixel with a 5x5 guided filter. The
second stage estimates red and blue with the same filter, guided by the refined
green. The result leaves as 16-bit RGB, two pixels a beat.

This document defines the function bit for bit, the frame and line structure,
the pipeline timing, the memories and the clocks. The ports and registers, and
what you see at them, are in the *Whitchurch-HDR interface*. The reference model
in ``model/hdr_model.py`` implements every step below and is the arbiter where
a reading is in doubt.

Data flow
---------

Rows of a frame are numbered from 0 at the start-of-frame line, columns from 0
at the left of the stripe. ``W`` is the stripe width in pixels and ``H`` the
frame height in lines, both from the shadowed configuration. When input row
``r`` arrives:

- the first stage produces refined green ``G'`` for row ``c = r - 2``;
- the second stage produces red ``R'`` and blue ``B'`` for row ``r - 4`` and
  outputs row ``r - 4`` as RGB, with ``G'`` of that row.

Output row ``y`` therefore leaves while input row ``y + 4`` arrives. The last
four rows of a frame leave during four flush lines that the engine runs by
itself after the frame's last input line.

.. list-table:: Window rows of each stage
   :header-rows: 1

   * - stage
     - centre
     - rows above the centre
     - centre and rows below
   * - first
     - ``c = r - 2``
     - refined green ``r - 4``, ``r - 3`` (G0)
     - fused rows ``r - 2``, ``r - 1`` (row buffer) and live row ``r``
   * - second
     - ``r - 4``
     - refined red and blue ``r - 6``, ``r - 5`` (C0, C1), guide green
       ``r - 6``, ``r - 5`` (G1)
     - fused rows ``r - 4``, ``r - 3``, ``r - 2``, guide green ``r - 4``,
       ``r - 3`` (G0) and live ``r - 2`` from the first stage

Pixel arithmetic
----------------

All values are integers. ``>>`` is an arithmetic shift (floor division by a
power of two, also for negative values). ``clamp(v, lo, hi)`` saturates.
Rounding is round half up, written as adding half before the shift.

Colour and mirroring
~~~~~~~~~~~~~~~~~~~~

The mosaic is RGGB: pixel ``(y, x)`` is red when ``y`` and ``x`` are both even,
blue when both are odd, and green otherwise.

Columns and rows outside the frame are mirrored about the edge pixel, without
repeating it:

- ``mx(x) = -x`` for ``x < 0``, ``2(W-1) - x`` for ``x >= W``, else ``x``;
- ``my(y) = -y`` for ``y < 0``, ``2(H-1) - y`` for ``y >= H``, else ``y``.

Mirroring keeps the Bayer phase. Every mirrored row that a stage needs lies
inside its own window, so a stage never reads an SRAM word for a row above the
top or below the bottom of the frame. Where a formula below names a pixel
outside the frame, read it at the mirrored position.

Scaling
~~~~~~~

``u(y, x)`` is the 12-bit input pixel and ``e(y)`` the exposure tag of its line
(``s_axis_tuser[1]`` of the line's first beat, 1 for short). RATIO is U5.7
(``RATIO[11:0]``)::

    v(y, x) = u(y, x)                                        if e(y) = 0
    v(y, x) = min(65535, (u(y, x) * RATIO + 64) >> 7)        if e(y) = 1

Exposure fusion
~~~~~~~~~~~~~~~

A long pixel at or above 4032 is taken as clipped and is replaced by the
same-colour pixel two rows up, when that row is short::

    F(y, x) = v(y - 2, x)    if e(y) = 0 and u(y, x) >= 4032 and y >= 2 and e(y - 2) = 1
    F(y, x) = v(y, x)        otherwise

``F`` is what the row buffer stores, and every later step reads ``F`` for the
input rows. The first two rows of a frame are not fused, because the rows two
above them belong to another frame.

First stage: guide and tentative green
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The guide is a horizontal [1 2 1] average of the fused mosaic, and the
tentative green fills the red and blue sites from their left and right
neighbours, which are always green::

    I1(y, x) = (F(y, x-1) + 2 F(y, x) + F(y, x+1) + 2) >> 2
    T_G(y, x) = F(y, x)                          at green sites
    T_G(y, x) = (F(y, x-1) + F(y, x+1) + 1) >> 1 at red and blue sites

For the window centred on ``(c, x)``, row offset ``dy`` in -2..2 and column
offset ``dx`` in -2..2 give the pair ``(I, p)``, with ``y = my(c + dy)`` and
``x' = mx(x + dx)``:

- guide ``I = I1(y, x')`` for every row;
- filter input ``p = G'(y, x')`` when ``y < c`` (a refined row above the
  centre) and ``p = T_G(y, x')`` when ``y >= c``.

The rule is stated on the mirrored row ``y``, so that near the top of a frame
the mirrored rows take the tentative values of rows below the centre, and near
the bottom they take the refined values of rows above it. Both are inside the
window.

Window statistics
~~~~~~~~~~~~~~~~~

Both stages use the same statistics. Each pair is reduced to 12 bits,
``i = I >> 4`` and ``q = p >> 4``, and summed over the 25 pairs::

    s_i  = sum(i)        s_p  = sum(q)
    s_ii = sum(i * i)    s_ip = sum(i * q)
    var  = 25 s_ii - s_i * s_i                 (0 .. 2^34 - 1)
    cov  = 25 s_ip - s_i * s_p                 (signed)
    den  = var + 625 * EPSILON                 (EPSILON[15:0])

Reciprocal
~~~~~~~~~~

``1/den`` comes from a 64-entry seed table and one Newton step. For
``den > 0``, ``e`` is the position of its leading one (0..33)::

    m16  = den >> (e - 15)    if e >= 15,   den << (15 - e)   otherwise   (32768 .. 65535)
    t    = (m16 >> 9) & 63
    y0   = SEED[t] = (2^24 + 129 + 2t) // (2 (129 + 2t))
    corr = 2^32 - m16 * y0
    y1   = min(65535, (y0 * (corr >> 16)) >> 15)

``y1 / 2^16`` approximates ``2^e / den``. For ``den = 0`` the
reciprocal saturates: ``y1 = 65535`` and ``e = 0``. The table runs from
``SEED[0] = 65028`` to ``SEED[63] = 32897``.

Coefficients
~~~~~~~~~~~~

The slope ``a`` is signed Q2.12 and the offset ``b`` is in units of 25/32 of a
12-bit step::

    c_s = cov >> (e - 15)    if e >= 15,   cov << (15 - e)   otherwise
    c_s = clamp(c_s, -2^18, 2^18 - 1)
    a   = clamp((c_s * y1 + 2^18) >> 19, -16384, 16383)
    b   = clamp((s_p * 4096 - a * s_i + 2^16) >> 17, -32768, 32767)

Recursive column sums
~~~~~~~~~~~~~~~~~~~~~

Each stage keeps, for every column and channel, a recursive sum of ``a`` and
one of ``b`` down the rows. For centre row ``c`` of a frame::

    S(c, x) = clamp(2 a(c, x), -32768, 32767)                        for c = 0
    S(c, x) = clamp(a(c, x) + ((S(c-1, x) + 1) >> 1), -32768, 32767) for c > 0

and the same for ``b``. The first row takes the sum that a constant ``a``
would have built, so the top of the frame is weighted like the rest and no
SRAM word from an earlier frame is read.

Filter output
~~~~~~~~~~~~~

The coefficients are averaged over five columns. ``S_a`` and ``S_b`` carry a
steady-state weight of 2, so the divisor is 10, and the constant 8389 folds in
the 25/32 unit of ``b``, the divisor and the step from 12 to 16 bits::

    A  = sum over dx = -2..2 of S_a(c, mx(x + dx))
    B  = sum over dx = -2..2 of S_b(c, mx(x + dx))
    ma = (A * 6554 + 2^15) >> 16
    q(c, x) = clamp((ma * I_c + B * 8389 + 2^11) >> 12, 0, 65535)

``I_c`` is the full 16-bit guide at the centre: ``I1(c, x)`` in the first
stage and ``G'(c, x)`` in the second.

Residual correction
~~~~~~~~~~~~~~~~~~~

A site that holds a sample of the channel keeps the sample. A site whose left
and right neighbours hold samples is corrected by their mean residual. Any
other site takes the filter output::

    out(c, x) = F(c, x)                                    sample site
    out(c, x) = clamp(q(c, x) + ((res(x-1) + res(x+1) + 1) >> 1), 0, 65535)
                                                           neighbours are samples
    out(c, x) = q(c, x)                                    otherwise
    res(x')   = F(c, mx(x')) - q(c, mx(x'))

For green every non-green site has green neighbours, so ``G'(c, x)`` is either
the sample or the corrected value. Red is corrected at the green sites of even
rows, blue at the green sites of odd rows.

Second stage
~~~~~~~~~~~~

The guide is the refined green, ``I = G'(my(c + dy), x')`` for every row of
the window. The tentative red and blue use the residual against the refined
green on their own rows, and fall back to the refined green on the other rows::

    T_R(y, x) = F(y, x)                                             red site
    T_R(y, x) = clamp(G'(y, x) + ((d(x-1) + d(x+1) + 1) >> 1), 0, 65535)
                                                                    even y, odd x
    T_R(y, x) = G'(y, x)                                            odd y
    d(x')     = F(y, mx(x')) - G'(y, mx(x'))

``T_B`` is the same with blue sites, odd rows for the correction and even rows
for the fall-back. With ``y = my(c + dy)`` as before, the filter input is
``p = R'(y, x')`` when ``y < c`` and ``p = T_R(y, x')`` when ``y >= c``, and
likewise for blue. Statistics,
reciprocal, coefficients, column sums and output follow the sections above
with one set of sums ``S_a``, ``S_b`` for red and one for blue. The results
``R'`` and ``B'`` are the outputs of the residual correction.

Output pixel
~~~~~~~~~~~~

Output pixel ``(y, x)`` is ``(R'(y, x), G'(y, x), B'(y, x))``.

Frames and lines
----------------

A frame is ``H`` lines of ``W`` pixels. ``W`` is 128 to 1024 in steps of 4 and
``H`` is even and at least 8. Each line is ``W/2`` beats. The start-of-frame
flag is read on the first beat of a line, and the exposure tag likewise.

The engine works in line slots. A line slot is ``W/LANES`` compute cycles,
one for each group of ``LANES`` columns, followed by 32 tail cycles in which
the mirrored columns at the right edge and the pipeline's lookahead drain. The
line period is therefore::

    P = W / LANES + 32 cycles

Input line ``r`` starts a line slot when its first beat enters the pipeline.
After the last line of a frame the engine runs four flush line slots of the
same length, with ``s_axis_tready`` low, so that rows ``H-4`` to ``H-1`` leave
at the same latency as the others. The next frame can start in the cycle after
the last flush slot.

Every stage, prefetch and delay line moves on one advance enable. The engine
advances in every cycle except two kinds: a compute cycle whose column has not
arrived yet, and a cycle in which the output cannot take a beat. Tail cycles,
flush cycles and the idle cycles between lines and frames all advance, as
bubbles that carry no column, so the pipeline drains the end of a frame without
waiting for the next one. A gap in the input within a line stops the whole
pipeline for that cycle and loses no data, because the sliding windows must
never see a bubble between two columns of one line. A stall at the output stops
it as the *Whitchurch-HDR interface* gives in section Output stream.

Latency
~~~~~~~

Latency is counted from the cycle in which an input beat is accepted to the
cycle in which the output beat with the same two pixels is accepted. When the
source offers each line's first beat no later than the engine can take it, and
``m_axis_tready`` stays high, the latency is exactly::

    L = 4 P + 70 cycles

for every pixel of every frame, for both values of ``LANES``. The requirement
is at most ``4 P + 72``. The constant 70 is set by the pipeline below, padded
with delay registers where a section is shorter than its budget.

.. list-table:: Pipeline budget in cycles (LANES = 1)
   :header-rows: 1

   * - section
     - cycles
   * - input skid buffer, scaling and fusion
     - 3
   * - first stage lookahead (guide and tentative green one column, window
       two, coefficient mean two, residual one)
     - 6
   * - first stage compute
     - at most 26
   * - second stage lookahead (tentative red and blue one, window two,
       coefficient mean two, residual one)
     - 6
   * - second stage compute
     - at most 26
   * - output packing and skid buffer
     - 3

Whatever the sections use below their budget is padded, so that the total is
exactly 70 at both values of ``LANES``.

Memories
--------

Nine fakeram_256x128 macros (256 words of 128 bits, one port) hold four
previous raw rows, refined rows and column sums. A word holds four adjacent
columns of 32 bits: column ``4w + k`` of word ``w`` sits in bits
``32k + 31 .. 32k``, its first field in the low 16 bits.

.. list-table:: SRAM contents
   :header-rows: 1

   * - SRAM
     - unit
     - low field
     - high field
     - accessed in
   * - RB0
     - row buffer
     - ``F`` row ``r - 1``
     - ``F`` row ``r - 2``
     - first stage
   * - RB1
     - row buffer
     - ``F`` row ``r - 3``
     - ``F`` row ``r - 4``
     - first stage
   * - G0
     - first stage
     - ``G'`` row ``c - 1``
     - ``G'`` row ``c - 2``
     - first stage
   * - G1
     - first stage
     - ``G'`` row ``c - 3``
     - ``G'`` row ``c - 4``
     - second stage
   * - G2
     - first stage
     - green ``S_a`` row ``c - 1``
     - green ``S_b`` row ``c - 1``
     - first stage
   * - C0
     - second stage
     - ``R'`` row ``c2 - 1``
     - ``R'`` row ``c2 - 2``
     - second stage
   * - C1
     - second stage
     - ``B'`` row ``c2 - 1``
     - ``B'`` row ``c2 - 2``
     - second stage
   * - C2
     - second stage
     - red ``S_a`` row ``c2 - 1``
     - red ``S_b`` row ``c2 - 1``
     - second stage
   * - C3
     - second stage
     - blue ``S_a`` row ``c2 - 1``
     - blue ``S_b`` row ``c2 - 1``
     - second stage

``c2 = r - 4`` is the second stage's centre row. Each SRAM does one read and one
write for every four columns, the read ahead of the first column that needs the
word and the write once all four columns of its new contents exist. The write
lag, from a word's read to its write, is at most 40 cycles, well inside the
shortest line period (``128/LANES + 32`` cycles). Reads and writes never meet
in one cycle. The second stage gets the row-buffer and G0 data that it shares
with the first stage through a delay line of flops, because the first stage
rewrites those words before the second stage reaches their columns.

The SRAM wrapper captures ``rd_out`` in the cycle after every read, whatever
the advance enable does in that cycle, and holds the word until the pipeline
takes it. The macro drives unknown data in every cycle with its chip enable
low, so a stall right after a read would otherwise lose the word.

The project simulates the macro with its own model (``sim/fakeram_256x128.v``):
a write replaces the word, a read returns the old word, and ``rd_out`` is
unknown after a cycle with ``ce_in`` low. The kit's model ORs each write into
the old word and is never used.

Configuration and regions
-------------------------

The register file runs on ``lite_clk``. When a start-of-frame beat is
accepted, the compute side copies RATIO, EPSILON, STRIPE_WIDTH, FRAME_HEIGHT
and CTRL.ENABLE into one snapshot on ``clk``. The start-of-frame token then
travels with the frame's first column through the pipeline, and each region
(input, first stage, second stage, output) loads its own copy from the snapshot
when the token reaches it. The snapshot changes only at the next accepted
start of frame, which comes at least four flush lines later, after every region
has loaded. A register write or a lite reset in the middle of a frame therefore
never changes the frame in flight.

Clocks and resets
-----------------

``clk`` is the 1.0 GHz compute clock. ``lite_clk`` runs at 500 MHz, divided
from ``clk`` outside the block, and each of its rising edges coincides with a
rising edge of ``clk`` at the block's pins. The two are timed together. The
only paths between them are the configuration (``lite_clk`` to ``clk``, read at
the snapshot) and the status (``clk`` to ``lite_clk``), so the design has no
synchronizer. Every status event is held for two ``clk`` cycles before it
crosses, so that exactly one ``lite_clk`` edge samples it in either phase.

``rst_n`` and ``lite_rst_n`` are synchronous and active low. Each is
registered twice at entry. The second register of ``rst_n`` has clones for the
sequencer, the regions and the output port, each registered from the first
register beside it, so that every part of the compute side enters and leaves
reset in the same cycles for a reset of any length. The cloned reset is ORed
into the enable of every clock gate of its domain, so a register behind a
closed gate is still cleared. What each reset alone does at
the ports is in the interface specification.

The clock trees are built by the flow from ``BUFx12`` cells. ``clk`` reaches 17,898 registers
(17,749 of them behind 68 clock gates) and the nine SRAMs, whose clocks are tapped ahead of the
registers that feed them. ``lite_clk`` reaches 129 registers through delay buffers that match its
arrival to ``clk``. The *Floorplan* document derives the tree's settings. The insertion delay of
about 390 ps at SS is carried by the timing views (*Integration notes*, section Clocks). The plan
aims at about 400 ps and at most 450 ps.

.. list-table:: Clock trees as built, run 27, SS, routed and extracted
   :header-rows: 1

   * - figure
     - ``clk``
     - ``lite_clk``
   * - insertion delay, mean (range)
     - 391 ps (360 to 416 ps)
     - 399 ps (396 to 401 ps)
   * - global skew
     - 56.3 ps
     - 5.2 ps
   * - port registers, furthest from their mean
     - 23.1 ps (``u_stream_in.a_final``)
     - 2.8 ps
   * - clock-pin slew, worst at TT
     - 43.4 ps (both trees)
     -

In scan shift, ``scan_en`` is high and both clocks run at 100 MHz. ``scan_en``
also drives the test enable of every clock gate. The 16 chains are stitched
after placement.

Size
----

The architecture planned about 50,000 cells. At LANES = 1 the block
synthesises to about 130,000, within the 150,000 logic cells that sign-off
allows. The first synthesis (run 01 in the *Run records*) showed where the
difference lies. Each of the three guided filters takes about 21,500 cells for
its 39 multiplier arrays of 12 to 19 bits and its five-operand window sums, and
each of the three filter outputs about 6,600. The plan assumed about 840 cells
for a 12 x 12 multiplier and left no room for the inverters that the kit's
flops need, because they have only an inverted output (about 17,700 cells).

.. list-table:: Size at LANES = 1
   :header-rows: 1

   * - figure
     - value
     - run
   * - cells at synthesis
     - 129,539, of which 125,772 are logic cells (buffers and tie cells
       aside) and 18,027 are registers
     - 07, the same in 14, 16 and 18
   * - standard-cell area at synthesis
     - 16,123.6 um2
     - 07
   * - scan flops
     - 18,027 on 16 chains, 1,314.2 um2 more than the flops they replace
     - 07
   * - SRAMs
     - nine fakeram_256x128, 12,640.3 um2
     - 07
   * - cells in the routed database
     - 140,952 (logic, flops, clock gates and clock buffers, without the
       SRAMs, taps, end caps, tie cells, fill, decap and antenna diodes)
     - 18 (152,167 in 16)
   * - standard-cell area in the routed database
     - 19,210 um2, taps, end caps and fill aside
     - 18 (20,051 in 16)

The cell counts at synthesis come from the sign-off size check on the
synthesised netlist, and the routed figures from the project's own SLVT and
utilisation checks. The routed database holds more cells than the netlist,
because placement, the clock trees and timing repair add buffers.
