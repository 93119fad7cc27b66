Run 08: the first placement at 813.80 ps
========================================

Run 08 is the first synthesis and placement of release 2.1's RTL, folded
into ``rtl/``, at the speed grade's period of 813.80 ps (1228.8 MHz). The
flow is that of release 2.0 with the functional constraints' new period
variable (commit 0ca70e3, ``make place path-classes``). Timing is the
flow's own, at SS with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty, with ideal clocks that carry the tree's planned offsets: the SRAM clock pins 40 ps early and the SRAM gates' clock
pins 125 ps early (the 40 ps lead plus the gate's 85 ps at SS).

Release 2.0's netlist at the new period
---------------------------------------

We first timed release 2.0's placed netlist (the clean rebuild of release
2.1's commit, synthesized and placed for 1017.25 ps) with the new
constraints, in the flow's own timing at placement. It
misses by 202.2 ps, with 4,752 failing endpoints in 15 classes by start and
end unit (``make path-classes`` groups them):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack (ps)
     - Endpoints
   * - ``u_hd`` read data
     - expansion
     - -202.2
     - 15
   * - SINR unit
     - SINR unit
     - -188.5
     - 123
   * - lanes
     - lanes
     - -179.8
     - 3,674
   * - reciprocal
     - reciprocal
     - -179.7
     - 45
   * - expansion
     - expansion
     - -179.2
     - 40
   * - solver
     - solver
     - -174.5
     - 400
   * - reciprocal
     - solver
     - -137.0
     - 4
   * - sequencer
     - sequencer
     - -128.9
     - 21
   * - sequencer
     - lanes
     - -126.1
     - 35
   * - search
     - search
     - -93.1
     - 305
   * - report
     - report
     - -81.7
     - 26
   * - reset register
     - ingest
     - -61.0
     - 26
   * - solver
     - ``u_ld`` write
     - -57.5
     - 29
   * - SINR unit
     - search
     - -32.5
     - 8
   * - ``u_ld`` read data
     - lanes
     - -16.3
     - 1

These are the classes that the plan expected (descriptor read into the
expansion, the solver's multiplier select, the SINR product, the lane
product and the SRAM writes), and every one of them runs through logic that
synthesis had mapped for area at the slower clock.

Synthesis and placement at 813.80 ps
------------------------------------

Synthesized for 813.80 ps, the same RTL maps to faster logic, and the
placed netlist meets the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0's netlist at 813.80 ps
     - Run 08
   * - synthesized cells
     - 67,867
     - 71,659
   * - synthesized area incl. macros (um2)
     - 17,095
     - 17,460
   * - placed WNS (ps)
     - -202.2
     - +4.0
   * - placed TNS (ps)
     - n/a
     - 0
   * - endpoints within 40.7 ps (5%)
     - 4,752 failing
     - 389, none failing
   * - SLVT share of placed cells
     - 12.6%
     - 11.5%
   * - placed cells, taps included
     - 76,375
     - 80,107
   * - placed utilization
     - 56.0%
     - 56.9%
   * - placement wire, HPWL (um)
     - 498,172
     - 495,343

The closest classes at placement are those of the list above, now with a
few picoseconds each (``make path-classes``, margin 40.7 ps):

::

    start                            end                               worst ps % period endpoints
    sram u_hd                        u_expand                               4.0      0.5        14
    u_recip                          u_recip                                6.5      0.8        20
    u_solver                         u_solver                               8.8      1.1       156
    lanes                            lanes                                 11.6      1.4       123
    u_expand                         u_expand                              16.6      2.0        29
    u_sinr                           u_sinr                                17.5      2.2        36
    u_sequencer                      u_sequencer                           20.5      2.5         9
    u_sequencer                      lanes                                 30.9      3.8          2
    389 endpoints in 8 classes, 0 of them failing

The lane accumulator loop (product register to accumulator) has +19.5 ps,
so it stays as it is, single-cycle and without an exception. No class is
over budget at placement, so no register stage was added for timing, and
the schedule and its latency stay release 2.1's (64,327 cycles at the
largest configuration at three lanes). The equivalence run proves the
placed netlist equal to the RTL in 60 s, and the early sign-off of both
configurations passes (lock, placement, exceptions, constrained, sdc).

What was not checked
--------------------

Placement timing has no clock tree, so its skew and the tree's real
offsets come only with the next stage; run 07 found the SRAM lead of
release 2.0's tree 70 to 100 ps larger than planned, which the tree stage
must correct before these figures carry over.
