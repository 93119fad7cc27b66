Run 04: unit placement and hold repair at its cause
==================================================

Run 03 left two questions about the layout: whether the units sit where
the floorplan puts them, and why the hold repair needed 4,456 buffers. This
run answers both on the same RTL and outline. Synthesis now keeps each
unit's path in the names of its cells, so the placement can be read by
unit, and the scan chains are stitched again by clock leaf once the tree
stands.

Units in the placement
----------------------

Synthesis optimises across the unit borders as before (67,650 cells, the
same slack estimate), but writes the flat netlist with every cell named
after its unit. ``make unit-map`` draws the placed cells coloured by unit
with ``scripts/unit_map.py``:

.. image:: r04_units_placed.png

The placement is the same as before the renaming in every figure that
matters (HPWL 478.9 mm, WNS at SS +0.4 ps, against 479.6 mm and +10.1 ps in
run 02; the placer sees other names and so starts from another order). The
east bay holds the solver, the reciprocal, the SINR unit, the search and the
report, with search and report in its north and the SINR unit in its south.
Run 02 read unit positions from the flops alone and put search and report
in the north-west; the map shows that they were in the east bay then too.
The sequencer and the expansion sit in the north of the lane bay and over
the port-channel pair, next to the SRAMs that they read.

What the floorplan does not show is that the lanes overflow their bay: 18%
of the lane cells sit in the east bay beside the macro column and 9% in the
strip south of the port-channel pair. The lane bay holds 6,910 um2 of
lane, sequencer and expansion cells in 11,734 um2, which is over the
placer's target density of 0.62 once the memory-port registers and the
top-level logic are counted, and every lane reads all four SRAM read buses
(768 bits from ``u_pc0``, ``u_pc1``, ``u_bd`` and ``u_ld0`` to ``u_ld3``),
which pulls the lanes together rather than apart.

Three attempts to place the units along the data flow were judged at
placement and at global route. All start from the same scan-swapped
database; regions are built from the macro positions and stop at the pin
channels.

.. list-table::
   :header-rows: 1

   * - Attempt
     - WNS placed (ps)
     - HPWL (mm)
     - WNS at global route (ps)
     - Wire at global route (mm)
   * - present placement
     - +0.4
     - 478.9
     - -4.5
     - 547.2
   * - 1, fences: lanes, sequencer and expansion in the lane bay, the
       solver's side in the east bay
     - -81.1
     - 855.6
     - not routed
     - not routed
   * - 1b, as 1 with the memory-port registers in the lane bay
     - -91.3
     - 783.4
     - not routed
     - not routed
   * - 2, the fences of 1 for the first placement only, released before
       the incremental placement
     - -10.2
     - 568.2
     - -0.9
     - 636.1
   * - 3, as 2 with one band of the lane bay for each lane and the
       sequencer and expansion in a strip along its north edge
     - +1.7
     - 572.5
     - +7.7
     - 634.8

None of the global routes overflowed. Fences hold a region for their
group alone, so the cells outside the unit lists (memory-port registers,
top-level logic, repair buffers) were pushed into the pin channels and the
macro column, far from the lanes they feed: attempt 1 lost 81 ps and 79% of
wire. Placing the memory-port registers with the lanes (1b) overfilled the
bay. Released fences (2 and 3) recover the timing but keep 16% more wire:
the separated lanes lengthen the broadcast operand and the read buses, which
every lane takes. Attempt 3 gains 12 ps at global route, which run 03's
margin (+37 ps at sign-off) does not need, at the cost of 88 mm of wire and
the power that goes with it. The present placement stays:

.. image:: r04_units_bands.png

The picture above is attempt 3. What limits placement along the data flow
is the broadcast: a lane's operands come from every SRAM and from the
expansion, so a lane placed apart from the others pays in wire what it
gains in locality, and the lane bay is too small for the lanes at the
target density.

Hold repair
-----------

Before repair, with the tree of run 03 built on run 03's placement, the
shift constraints at FF gave 1,743 endpoints below the 5 ps hold margin
and the SS corner 375::

    -40.7 ps  scan_in[0] -> u_sequencer.u_fetch.store[3][153]/SI  (port)
    -25.4 ps  g_lane[1].u_lane.factor_pmin[1]/QN -> u_ld0.read_data[31]/SI
              launch behind lane 1's clock gate, capture on the free tree

.. list-table::
   :header-rows: 1

   * - Endpoints below the margin at FF, shift mode
     - Count
   * - scan inputs, launching and capturing flops behind different
       clock gates (or one gated, one free)
     - 1,404
   * - scan inputs, both flops behind the same gate or both free
     - 20
   * - data inputs, most of them the stream inputs at the port registers
     - 311
   * - scan inputs from the ``scan_in`` ports
     - 8

The cause is the chain order. Chains were stitched by place before the tree
existed, so a chain steps freely between the five clock-gate branches and
the free tree, whose leaves arrive up to 40 ps apart, and a neighbouring
flop on a later leaf takes the shifted bit before its own hold ends. The
functional constraints give the same list, since the scan inputs are timed
in both modes.

The fix is ``flow/scan_order.tcl``, run by the tree stage before repair.
Each chain keeps its flops, so the chains stay balanced to within one
flop, but is stitched again one clock leaf at a time, the leaves in falling
order of their arrival at SS and the flops of a leaf in serpentine order.
Every hop between leaves then launches from a later leaf into an earlier
one. Hops between leaves fell from 4,418 to 490. Taking leaves within 10 ps
of each other as equal, which would have kept the chains shorter, left
2,965 hold buffers after the tree stage and was dropped.

On the same placement, before and after:

.. list-table::
   :header-rows: 1

   * - Routed, same placement
     - Chains by place
     - Chains by clock leaf
   * - hold buffers
     - 4,482
     - 1,557
   * - hold-buffer area (um2)
     - 373.9
     - 133.1
   * - hold buffers that drive a scan input
     - 2,516
     - 119
   * - cells without taps
     - 75,935
     - 73,156
   * - routed wire (mm)
     - 564.9
     - 594.1
   * - WNS at SS (ps)
     - +33.7
     - +31.3
   * - hold at FF / SS (ps)
     - +1.4 / +14.3
     - +10.0 / +29.6
   * - power, router's estimate at SS, 0.1 input activity (mW)
     - 163.3
     - 163.1

The remaining hold buffers sit on data inputs: the stream inputs at the
port registers, which the top's 0 ps minimum input delay leaves short, and
register paths between clock-gate branches. Seven now sit at SRAM inputs
(budget 4,500). The longer hops between leaves add 5% of wire, which the
saved buffers balance in the router's power estimate. The tree stage now
also releases the port strips before repair: hold buffers at the stream
inputs join the strip's group, and on the first try they left one west port
register without a legal site (DPL-0036).

Clock check in shift mode
-------------------------

Run 03's clock check reached 5,581 of the 13,819 registers in shift mode:
holding ``scan_en`` at 1 makes the timer drop the clock gates' rising arc,
so the registers behind them had no arrival. The check now holds only the
gates' test pins low while it measures, counts registers and SRAMs from the
layout rather than from the timer, and fails on any clock pin without an
arrival in any mode and corner. Its test fails on a copy of the final DEF
with one register's clock pin on a net of its own. On this run it measures
every clock pin::

    func SS: registers 13819 of 13819 measured, SRAMs 8 of 8, insertion 220.7 to 258.8 ps (mean 238.3), skew 38.1 ps
    shift FF: registers 13819 of 13819 measured, SRAMs 8 of 8, insertion 131.2 to 151.0 ps (mean 141.7), skew 19.8 ps
    CHECK clock PASS skew at most 38.1 ps, clock slew at most 73.9 ps

Sign-off
--------

The layout comes from the RTL and flow of commit a88d10c; the commits after
it up to this record change no input of the build. ``make signoff
SIGNOFF_FLAGS=--record`` on it gave SIGNOFF PASS and renewed
``signoff.csv``::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  routing      6 of 6 items passed, 590 s
    PASS  power        3 of 3 items passed, 765 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  ir           2 of 2 items passed, 905 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS crombec_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 03
     - Run 04
   * - setup slack at SS, func (ps)
     - +37.0
     - +42.2
   * - hold slack at FF / SS (ps)
     - +4.5 / +19.0
     - +10.4 / +29.4
   * - hold buffers
     - 4,456
     - 1,557
   * - placed cells without taps
     - 75,753
     - 73,207
   * - cell area (um2)
     - 11,600
     - 11,413
   * - wire length (mm)
     - 560.6
     - 594.1
   * - power, ``workload`` at TT (mW)
     - 64.4
     - 64.7
   * - IR drop, VDD (%)
     - 1.20
     - 1.19
   * - clock latency / skew (ps)
     - 236 / 35
     - 222 / 32
   * - die area (um2), goal at most 35,476
     - 35,475
     - 35,475

The power is 0.3 mW higher for 2,900 fewer hold buffers: the scan hops
between leaves carry 5% more wire on the flops' outputs, which switch in
every mode. The project checks passed on the same layout: latency 64,327
cycles at three lanes, 17 reset runs, the clock check above, the view check,
SLVT 8.4% and the scan shift through all eight chains of the final netlist
(1,727 to 1,728 flops each).
