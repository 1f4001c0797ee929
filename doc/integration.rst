Integration notes
=================

``whitchurch_hdr`` is a hard macro for ASAP7 that sits beside the pixel-stream
spine, between the sensor front end and the tone mapper. The application
processor carries two copies, one per main-camera ISP pipe. Each copy is
placed so that its north edge abuts the spine.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the final
database, and none of them is committed. No final database has been built yet,
because detailed routing has not finished (run 13 in ``runs/``), so the views
have not been written.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``whitchurch_hdr.gds``
   * - abstract
     - ``whitchurch_hdr.lef``
   * - timing, one file a corner
     - ``whitchurch_hdr_<corner>.lib``
   * - netlist
     - ``whitchurch_hdr.v``
   * - parasitics (the kit has one extraction rule set)
     - ``whitchurch_hdr.spef``
   * - constraints
     - ``whitchurch_hdr.sdc`` (with ``SIGNOFF_MODE`` set to ``func`` or
       ``shift``)

The timing views are written for the SS, TT and FF corners, each in a session
of its own with one corner loaded, since otherwise the fast view gets the slow
clock-to-output and hides hold misses at the top. The clock ports' driving cell
is dropped before each view is written, so the views hold the macro's own
clock latency and nothing of the top's tree.

Clocks and resets
-----------------

Drive ``clk`` at 1.0 GHz and ``lite_clk`` at 500 MHz from the same source, with
``lite_clk`` divided from ``clk`` so that every rising edge of ``lite_clk``
coincides with a rising edge of ``clk`` at the macro's pins. The macro times
the two clocks together and has no synchronizer between them, so they must not
be made asynchronous at the top. Balance the top's tree to the two pins so that
the edges stay aligned within the top's own skew budget.

``rst_n`` and ``lite_rst_n`` are synchronous and active low. Each may be used
alone: a compute reset keeps the register file, and a register-file reset does
not disturb the frame in flight. Drive each from a register on its own clock.
The macro registers each reset twice before use. After power-up, hold
``rst_n`` low for at least 32 ``clk`` cycles, so that the unreset output delay
line is flushed before ``m_axis_tuser`` and ``m_axis_tlast`` are sampled.

Ports and budgets
-----------------

The pixel streams are on the north edge in the spine's bit order, input west of
output. The AXI4-Lite slave, the clocks, the resets and the scan ports are on
the west edge. The port budgets count from the mean clock arrival at the
macro's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 450 ps
     - 500 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 900 ps
     - 1,000 ps
   * - ``rst_n``
     - ``clk``
     - 500 ps
     -
   * - ``lite_rst_n``
     - ``lite_clk``
     - 1,000 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out`` (functional)
     - ``clk``
     - 500 ps
     - 500 ps

The streams assume a BUFx4_ASAP7_75t_L driver and 10 fF of load (about 100 um
of wire). In scan shift both clocks run at 100 MHz and every port has half the
period.

Power
-----

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. Connect the
top's grid to them with vias from the layer above, at every strap crossing you
can. The macro's own static drop is to be held to a share of the 2% limit
(not yet measured). The top's drop adds to it, so budget the rest of the 2% at
the top. Each SRAM is counted
at 3 mW (one access a cycle).

Scan
----

The macro has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
by placement. ``scan_en`` selects shift and also enables every clock gate. The
chains use scan flops that have only an inverted output, so each chain inverts
its data an odd or even number of times. The run records give each chain's
length and parity.
