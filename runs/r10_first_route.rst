Run 10: the planned SRAM lead kept to placement, and a first route at 813.80 ps
==============================================================================

Run 10 took run 09's trial netlist through the clock tree, routing and the
ECO stage with the flow as it stands, to see whether the back end still
works at the new period. It is not the closure of the speed grade, which
comes later, but it found a fault of run 08's constraints, which commit
87b04d9 fixes, and the figures below are those of that commit (``make place
path-classes``, ``make views``, then ``signoff run`` with ``--only slack``).

The fault
---------

The tree stage of the first route read every SRAM clock pin at -40.0 ps:

::

    clock tree: mean register arrival 239.8 ps at SS, SRAM target 199.8 ps
    clock tree: u_bd.g_bd.u_macro/clk from clknet_0_clk by BUFx6f_ASAP7_75t_L at -40.0 ps, 279.8 ps ahead

The functional constraints gave the SRAM clock pins the tree's planned lead
as a latency whenever the tree was not yet marked as built. The back end
reads the constraints before the tree stands, and a latency set on a pin
overrides the propagated one, so the tree stage took the planned figure
for the measured arrival, tapped every SRAM at the root net, and the flow's
own SRAM timing after the tree was not real. The sign-off marks the tree as
built before it reads the constraints, so it never saw the planned lead.

The lead is now set only where the placement stages ask for it
(``::planned_clock_offsets``, set in ``flow/setup.tcl`` and cleared in
``flow/backend.tcl``), and never once the tree is marked as built.
Synthesis no longer sees it either, which changed its netlist (72,651 to
72,432 cells). With the fix the tree stage reads the SRAM pins between
-4.9 and +21.7 ps ahead of the mean register arrival, against the plan's
40 ps:

::

    clock tree: mean register arrival 241.7 ps at SS, SRAM target 201.7 ps
    clock tree: u_ld0.g_ld.u_macro/clk from clk by BUFx6f_ASAP7_75t_L at 220.0 ps, 21.7 ps ahead
    clock tree: u_ld3.g_ld.u_macro/clk from clk by BUFx6f_ASAP7_75t_L at 246.6 ps, -4.9 ps ahead

Every tap is again on the clock port's own net, as in release 2.0 (run 07
record, The SRAM clock lead of release 2.0), so the lead's fix is still to
do in the tree stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (dd2a7b0)
     - Run 10 (87b04d9)
   * - synthesized cells
     - 72,651
     - 72,432
   * - placed WNS, TNS (ps)
     - -5.7, -7.4
     - +7.0, 0
   * - endpoints within 40.7 ps
     - 287
     - 122
   * - placement wire, HPWL (um)
     - 496,298
     - 505,842
   * - lanes' share of the lane bay, east-bay units' share of theirs
     - 82.3%, 97.8%
     - 84.2%, 98.1%
   * - placed cells, taps included; cell area (um2)
     - 80,492; 12,161
     - 80,665; 12,188
   * - starting and placed utilization
     - 56.7%, 58.3%
     - 56.6%, 58.4%
   * - SLVT share
     - 12.0%
     - 12.1%
   * - lane accumulator loop at placement
     - +24.1 ps
     - +37.2 ps
   * - routed, the flow's own WNS at SS; hold at FF and SS (ps)
     - not routed
     - +22.7; +8.9 and +26.7
   * - global route overflow, router violations
     - not routed
     - 0, 0
   * - hold buffers (at SRAM inputs)
     - not routed
     - 2,673 (0)

The closest classes at placement:

::

    start                            end                               worst ps % period endpoints
    u_recip                          u_recip                                7.0      0.9        15
    u_sinr                           u_sinr                                10.3      1.3        23
    u_solver                         u_solver                              11.1      1.4        23
    sram u_hd                        u_expand                              16.0      2.0        12
    u_expand                         u_expand                              21.6      2.7        10
    lanes                            lanes                                 24.6      3.0        39
    122 endpoints in 6 classes, 0 of them failing

The sign-off's slack check of the routed layout at 813.80 ps, with
extracted parasitics, 5% OCV and every corner, passes:

::

    PASS  slack        36 of 36 items passed, 242 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 and 1 more are estimates: the timing views are typical only
    figures: period_ns=0.8138 setup_slack_ns=0.027901 hold_slack_ns=0.008257

At 983.04 MHz the same check gives setup +196.1 ps and hold +8.3 ps.

The sign-off's power check of the speed grade first failed on its own
configuration, since the workload ran at the bench's default period:

::

    fail period/clk: the workload test=workload runs clk at 1.018 ns, and the mode func signs it off at 0.8138 ns; pass the bench that period in power.workload

``signoff/crombec_csi_1228.toml`` now names the workload run at 0.8138 ns,
and the check passes with 38.94 mW in the ``workload`` run at TT, of which
8.66 mW sequential and 3.29 mW in the clock tree (11.95 mW against the goal
of 20) and 20.20 mW in the SRAMs, an estimate from typical-only views and
the specification's per-macro figures. The
project's clock check on the routed layout measures every register and
SRAM clock pin:

::

    func SS: registers 15380 of 15380 measured, SRAMs 8 of 8, insertion 324.6 to 364.2 ps (mean 345.7), skew 39.7 ps, SRAM lead 117.7 to 138.9 ps on the mean
    func FF: registers 15380 of 15380 measured, SRAMs 8 of 8, insertion 189.5 to 215.5 ps (mean 202.1), skew 26.0 ps, SRAM lead 79.1 to 101.5 ps on the mean
    CHECK clock PASS skew at most 39.7 ps, clock slew at most 219.3 ps

The skew is within the 41 ps that the period's budget holds
(specification, Speed grade), but the SRAM lead is 118 to 139 ps at SS
where the plan wants 40, the same error as release 2.0's: the tree stage's
mean register arrival (241.7 ps) lies 104 ps below the routed one. The
routed layout is ``runs/r10_routed.png``.

A whole sign-off run of the speed grade's configuration on the same layout
(``signoff run signoff/crombec_csi_1228.toml``, 20 min 35 s with 10 jobs)
passes every check but the record, which has no row for it yet:

::

    figures: bench_report_latency_cycles=64327 ... power_mw=38.944 period_ns=0.8138 setup_slack_ns=0.027901 hold_slack_ns=0.008257
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for crombec_csi-1228: run once with --record, and commit it
    SIGNOFF FAIL crombec_csi-1228 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its IR drop is 0.59%, its placed cells 79,592 with 629.6 mm of wire. Of the
project's checks on the final layout, the Vt mix (16.6% SLVT), the scan
shift through all 8 chains, the clock check and the abstract pass, and the
view check fails on two input ports of the functional SS Liberty:

::

    check arcs func_SS: FAIL 227 ports used (s_axis_tuser[9] drives no cell; scan_en held at 0); insertion 106.7 to 288.5 ps; worst input s_axis_tuser[11]: 328.9 + 460.0 of 783.8 ps, slack -5.1
      s_axis_tvalid: 324.8 + budget 460.0 exceeds 783.8 by 1.0 ps

The sign-off's slack check counts port budgets from the mean register
arrival, while the view check adds the budget to the timing model's setup
arc, which counts from the clock port; the two take the tree's insertion
differently, and we have not yet worked out how each does so for these two
ports. The view check's miss and the records stand in
``signoff/pending``, the main configuration's record because this layout
moves its figures.

What was not checked
--------------------

The main configuration's whole run at 983.04 MHz and ``make signoff`` as a
whole were not run on this layout, and the SRAM clock lead is not what the
plan wants, so these figures say that the trial netlist routes and holds
its timing at the new period with the present flow; they are not the
speed grade's closure. The SRAM timing, power and IR drop rest on
typical-only views and the specification's per-macro figures.
