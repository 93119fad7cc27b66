Run 02: first placement at three lanes
======================================

The floorplan follows the plan's columns: ingest strip, port-channel pair
(``u_pc0`` R0, ``u_pc1`` MY, ``u_hd`` MY above), lane bay, macro column
(``u_ld0``/``u_ld2`` above ``u_bd``, ``u_ld1``/``u_ld3`` below) and the east
bay. Sized from synthesis at 54%, the core is 218.38 x 154.98 um and the die
222.70 x 159.30 um. The columns add to the core width::

    widths: ingest 14.04, port-channel pair 33.44, lane bay 74.25, macro column 33.44, east bay 63.21, core 218.38 um

Before the fix
--------------

The first placement reached WNS -13.8 ps and TNS -196 ps at SS. The worst
path was the lane accumulator loop, from ``product_i[19]`` through the add,
saturate and carry chain to ``acc_i[16]``, with an SDFHx1 driving 17 fF at
221 ps slew. Two placement faults lay behind it and the port paths:

* The placer had filled the channels in front of the macro pin faces
  (4,128 cells), which pushed lane logic apart and left no room for hold
  buffers.
* The ``m_axis`` output registers sat at a median x of 91 um, far from
  the east edge, and stretched the lanes' neighbourhood.

Fix
---

Soft blockages 4.32 um wide now cover every pin face (221 cells left
there), and the stream port registers are held in 1.62 um strips at their
edges (284 west, 134 east). The scan flops are stitched by location into
eight chains of 1,727 to 1,728.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at SS
     - TNS
     - Utilization
     - Cells in pin faces
   * - before
     - -13.8 ps
     - -196 ps
     - 55.6%
     - 4,128
   * - after
     - +10.1 ps
     - 0
     - 55.7%
     - 221

::

    [INFO GPL-1019] Final overflow: 0.0970
    Design area 18819 um^2 56% utilization.
    worst slack max 10.1
    tns max 0.0

The worst paths are now the descriptor read into the expansion
(``u_hd.read_data[37]`` to ``u_expand.scale_value[5]``, +10.1 ps), the
solver's multiplier select (+10.6 ps), the SINR product (+16.4 ps) and the
lane product (+18.6 ps). The placed netlist is proved equal to the RTL, and
the early sign-off passes its constraint and tap checks.

Not done: the plan's per-unit placement regions. In the flat netlist only
flops keep their module names, and a flops-only region for the east-bay
units cost about 300 ps, so the search and report units sit in the
north-west rather than the east bay.

Correction from run 04: coloured by unit, this placement has the search and
report units in the north of the east bay, as the floorplan asks. The
sentence above misread the flop positions.

Figures: ``make ci-flow`` at commit 5cc6efe.
