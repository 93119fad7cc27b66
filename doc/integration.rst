Integration notes
=================

Crombec-CSI is delivered as one ASAP7 hard macro, ``crombec_csi``, with a
single clock and a synchronous reset. The channel estimator abuts its west
edge and the UCI multiplexer its east edge. These notes cover what the chip
integrator needs beyond the port list in the interface document.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/backend/final/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``crombec_csi.gds`` (standard cells merged, SRAM macros as
       abstracts to be replaced by their own layout at the top)
   * - abstract
     - ``crombec_csi.lef``
   * - timing models
     - ``crombec_csi_SS.lib`` and ``crombec_csi_FF.lib``, each written in
       a session with one corner loaded, from constraints without the
       driving cells
   * - netlist
     - ``crombec_csi.v`` (final, with scan)
   * - constraints
     - ``crombec_csi_func.sdc`` and ``crombec_csi_shift.sdc``
   * - parasitics
     - ``crombec_csi.spef`` (the kit has one set of extraction rules, so one
       file serves every corner)

The SRAM Liberty views are typical-only. Timing through the macros carries
a 10% derate, and every figure that rests on those views is an estimate.

Pins and edges
--------------

* West, in M4, over the middle of the edge: ``s_axis_tdata``,
  ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``.
* East, in M4, over the middle of the edge: ``m_axis_tdata``,
  ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``.
* North, in M5: ``clk`` at the middle, ``scan_en`` and ``scan_in[7:0]``.
* South, in M5: ``rst_n`` at the middle and ``scan_out[7:0]``.
* Supplies ``VDD`` and ``VSS`` on M9. Signals use M1 to M7 only, so the
  top may route over the block on M8 and M9 away from the supply straps.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's registers, which
the timing views already contain.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Scan shift
   * - ``s_axis_*`` (both directions)
     - 460 ps
     - 3 ns
   * - ``m_axis_*`` (both directions)
     - 410 ps
     - 3 ns
   * - all others
     - 508.6 ps (half the period)
     - 3 ns

Every output comes straight from a register and every input goes into a
register through little logic. No combinational path crosses the block.
The limits assume a BUFx4 (LVT) driver and a 4 fF load on every port.

Reset
-----

``rst_n`` is synchronous and must be low for at least 8 rising edges of
``clk``. A report cut by reset ends without ``tlast`` and is never
finished, so the UCI multiplexer must be reset together with the block. An
input beat that completes its handshake at the edge where ``rst_n`` is
first sampled low is discarded. After reset a configuration packet is
needed before the next occasion is processed.

Scan
----

Every flop is a scan flop. There are eight chains from ``scan_in[n]`` to
``scan_out[n]``, balanced to within one flop. The kit's scan flop has only
an inverted output, so each chain inverts at every stage. ``scan_en`` is
also the test enable of every clock gate, so the gated units shift with
the rest. Shift runs at 100 MHz.

Latency and back-pressure
-------------------------

The report of the largest configuration leaves 64,327 cycles after the
occasion's last channel beat (65.4 us at 983.04 MHz), with
``m_axis_tready`` held high. The block is built with three lanes. Back-pressure on the report stream delays the
next hypothesis's search once the report unit holds one hypothesis, so a
long stall lengthens the latency by the stall and never loses results.
Configuration traffic never moves the schedule.
