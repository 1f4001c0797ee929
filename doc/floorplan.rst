Floorplan
=========

Whitchurch-HDR is a flat ASAP7 block with nine ``fakeram_256x128`` SRAMs in one row along its
south edge. The pixel streams enter and leave on the north edge, and the register slave, clocks,
resets and scan ports are on the west edge. This guide derives the outline, the SRAM row, the pin
spacing and the power grid. ``flow/floorplan.tcl``, ``flow/macro_place.tcl``,
``flow/pin_order.tcl`` and ``flow/pdn.tcl`` compute the same numbers from the core box, so the
figures below follow from the area and are not typed into the scripts.

Outline
-------

The core is a 2:1 rectangle with its long edge north, sized so that the standard cells of the
first synthesis and the SRAMs fill 54% of it:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{SRAM}}{0.54}, \qquad
   h = \left\lceil \frac{\sqrt{A_\mathrm{core}/2}}{0.27\ \mu\mathrm{m}} \right\rceil \cdot 0.27\ \mu\mathrm{m},
   \qquad w = 2h

The height is rounded up to whole rows of 0.27 um, and the width, twice a whole number of rows, is
then a whole number of 0.054 um sites. The margin between core and die is 1.08 um (four rows) on
the north and south edges and 2.16 um on the west and east edges, so the die is 2:1 as well.

Each SRAM is 16.72 x 84.0 um, so the nine take 12,640.3 um2. The standard-cell area is the
synthesis area of the flat netlist (``synth_stat.txt``) plus the extra area of the scan flops that
replace the plain ones right after the floorplan (``SDFH`` against ``DFFHQN`` of the same drive).
The flow computes the outline at every floorplan and writes it to ``floorplan_outline.txt`` in the
reports folder. On commit d804415 with the settings of ``flow/config.mk`` (run 07 in ``runs/``):

=================================== ===================
Quantity                            Value
=================================== ===================
Standard cells (synthesis)          16,123.6 um2
Scan flops' extra area              1,314.2 um2
SRAMs                               12,640.3 um2
Core area at 54%                    55,700.2 um2
Core (619 rows)                     334.26 x 167.13 um
Die                                 338.58 x 169.29 um
Utilisation after rounding          53.8%
=================================== ===================

The plan's estimate of 8,000 um2 of standard cells, which gave a core of about 277 x 139 um, is
replaced by this figure.

No outline is committed: the flow sizes the die from the synthesis of the RTL it builds, so that
utilisation stays at 54% as the RTL changes. Setting ``DIE_AREA`` and ``CORE_AREA`` (for example on
the command line) overrides the computed outline; the floorplan check then flags an outline that the
RTL has outgrown (utilisation outside 54% +- 1 point, taps and end caps aside). The outline will be
fixed in ``flow/config.mk`` at RTL freeze.

SRAM row
--------

The SRAMs stand upright along the core's south edge, in data-flow order from
west to east: RB0, RB1, G0, G1, G2, C0, C1, C2, C3. All their pins are on the west edge (M4) in R0.
The pins are 24 nm squares at a 48 nm pitch, and the detailed router reaches them only when their
centres lie on M4 tracks. Each SRAM therefore stands 24 nm above the core's edge (at y = 1.104 um)
and is moved east by less than one M5 pitch, so that every pin centre lies on an M4 track and under
an M5 track. Back-to-back pairs stand 40 nm apart.
The orientation alternates between R0 and MY, so that RB0 faces west into its own channel and the
others stand back to back in pairs, with pins facing each other across a shared channel:

.. code-block:: text

   | logic | ch | RB0 RB1 | ch | G0 G1 | ch | G2 C0 | ch | C1 C2 | ch | C3 | keep-out | logic |
              R0  MY         R0 MY        R0 MY        R0 MY        R0

Each channel is 12 um wide. A row narrower than 14 um beside an SRAM would get no tap, so no
shared channel keeps a row. The row keep-out is 6 um on either side of each SRAM (``MACRO_ROWS_HALO_X``),
which clears the shared channels, and 2.16 um above it (``MACRO_ROWS_HALO_Y``). The west half of RB0's
channel keeps its rows, which continue the rows of the west logic area and end 6 um short of RB0. A
placement blockage over that half was tried and dropped: the end caps of those rows sat inside it and
detailed placement rejected them (the failed run in ``runs/``). The shared channels are for routing only,
so the hold buffers on the SRAM inputs sit in the rows above the row of SRAMs or beside it.

============================ ======================================
Quantity                     Value
============================ ======================================
SRAMs                        9 x 16.72 um = 150.48 um
Channels                     5 x 12 um = 60 um
Keep-out east of C3          6 um
Row width                    216.48 um
Logic beside the row         (320.76 - 216.48) / 2 = 52.14 um a side
Rows above the row           160.38 - 84.0 - 2.16 = 74.22 um
============================ ======================================

The script centres the row and stops if less than 14 um of rows would be left on either side,
which happens below a core width of 244.5 um.

Pins
----

============ ========================================================= ======= =====================
Edge         Ports                                                     Pins    Stretch
============ ========================================================= ======= =====================
North        ``s_axis_*`` (``tdata[0]`` first), ``s_axis_tready``        29      27.8 um centred on the
                                                                               west quarter, 0.96 um
                                                                               apart
North        ``m_axis_*`` (``tdata[0]`` first), ``m_axis_tready``        100     48 um east of the
                                                                               middle, 0.48 um apart
West, south  ``s_axil_*``, by channel AW, W, B, AR, R                   98      below the middle
West, middle ``clk``, ``lite_clk``                                      2       4 um
West, north  ``rst_n``, ``lite_rst_n``, ``scan_en``, ``scan_in``,        35      above the middle
             ``scan_out``
============ ========================================================= ======= =====================

The north edge has 129 pins and the west edge 135. Each pin is snapped to a track (M5 on the north
edge, M4 on the west edge, 0.048 um pitch). The west groups are spread evenly over their stretches,
5 um from the die corners.

The input group stands over the west quarter of the north edge, above the row buffer, and the output
group starts at the middle of the edge: the input in the west half and the output in the east half,
as the interface specification requires. Both are packed rather than spread over their halves, and
were placed this way after two runs (``runs/``):

- Spread over the halves (run 04), ``m_axis_tready`` sat in the far north-east corner and its path
  to the advance registers missed 1 ns by 360 ps after placement, behind its 450 ps input budget.
- Both packed at the middle (run 05), the stream input's logic still settled over the row buffer,
  100 um west of its pins, and ``s_axis_tuser`` missed by 170 ps before timing repair.

``m_axis_tready`` is the last of the 100 output pins, so those are packed closer. The plan's
placement of the sequencer in the west third is not imposed: the placer puts the control logic where
its connections pull it.

Each port's buffer is moved onto its pin after global placement (``flow/port_buffers.tcl``), so
that the long wire between pin and logic is an inner net that repair_design buffers.

Power grid
----------

============ ===================== =========== ========== ============================
Layer        Use                   Width (um)  Pitch (um) Connects to
============ ===================== =========== ========== ============================
M1, M2       rails on the rows     0.018       0.54       each other, M5
M4           SRAM supply pins      (SRAM)                 M5
M5           straps, vertical      0.12        5.4        M4, M6
M6           straps, horizontal    0.288       5.4        M7
M7           straps, vertical      0.16        10.8       M8
M8           block pins, horiz.    1.6         10.8       M9
M9           block pins, vertical  1.6         10.8       M8
============ ===================== =========== ========== ============================

The M5 and M6 straps run over the logic and over the SRAMs, whose M4 rails they tap through the
SRAM grid. M6 and M8 are both horizontal, so the supply reaches M8 through narrow M7 straps at the
M8 pitch. They take about 4% of the M7 tracks, and signals keep M2 to M7. The cuts between M6 and
M7 are 78 nm apart and those between M8 and M9 114 nm, because pdngen's default arrays break the
via spacing rules.

The platform gives M8 and M9 no resistance. Before any drop analysis in the flow, give them
``set_layer_rc`` values (8.4e-3 and 8.9e-3), or the analysis stops with PSM-0021.
