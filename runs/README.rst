Runs
====

One row per run that decided something. Timing is at SS (setup) and at FF
and SS (hold), in picoseconds, from the flow's own reports unless the row
says sign-off. ``signoff.csv`` holds the figures of the last recorded
sign-off run. Area is the placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01, 4 lanes
     - placement
     - -8.1
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,514
     - r01_lane_count.rst
   * - 02a, 3 lanes, no pin-face blockages
     - placement
     - -13.8
     - -196
     - n/a
     - n/a
     - n/a
     - 11,213
     - r02_placement.rst
   * - 02b, 3 lanes
     - placement
     - +10.1
     - 0
     - n/a
     - 0.097 (placer)
     - n/a
     - 11,284
     - r02_placement.rst
   * - 03, clock tree and routing
     - sign-off (SIGNOFF PASS)
     - +37.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 11,600
     - r03_route.rst
   * - 04a, unit fences and guides (three attempts)
     - global route
     - -81.1 placed to +7.7 routed
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - r04_placement_hold.rst
   * - 04, scan chains by clock leaf
     - sign-off (SIGNOFF PASS)
     - +42.2
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,413
     - r04_placement_hold.rst
   * - release 1.0, clean rebuild at 032ec22
     - sign-off, release bars (SIGNOFF PASS)
     - +42.2
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,413
     - release_1.0.rst
   * - 05, release 1.1: saturation flag as an ECO on release 1.0's database
     - sign-off (SIGNOFF PASS), 370 cells added
     - +25.5
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,452
     - r05_saturation_eco.rst
   * - release 1.1, clean rebuild at 1c3ae12
     - sign-off of both releases, release bars (SIGNOFF PASS)
     - +25.5
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,452
     - release_1.1.rst
   * - 06, release 2.0: clock gates, spare cells, ``scan_en`` timed
     - sign-off (SIGNOFF PASS, recorded)
     - +42.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 11,469
     - r06_power_gating.rst
   * - release 2.0, clean rebuild at a9bedd5
     - sign-off, release bars (SIGNOFF PASS)
     - +42.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 11,469
     - release_2.0.rst
   * - 07, release 2.1: reserved-beat flag and bit 35 window, metal-only ECO
     - sign-off (SIGNOFF PASS, recorded)
     - +42.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 11,469
     - r07_reserved_flag_eco.rst
   * - release 2.1, clean rebuild at 7ee4e99
     - sign-off, release bars (SIGNOFF PASS, both releases)
     - +42.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 11,469
     - release_2.1.rst
   * - release 2.1, equivalence routes on the build of 7ee4e99
     - equivalence of the final netlist (proved through the fresh synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2.1_equivalence.rst
   * - 08, release 2.1's RTL synthesized and placed at 813.80 ps
     - placement
     - +4.0
     - 0
     - n/a
     - n/a
     - n/a
     - 11,674
     - r08_speed_grade_placement.rst
   * - 09, release 3.0 trial netlist: registered gate enables, lane-side registers, wider lane bay
     - placement
     - -5.7
     - -7.4
     - n/a
     - n/a
     - n/a
     - 12,161
     - r09_trial_netlist.rst
   * - 09, the same with the lanes and east-bay units held to their bays (seeds 1 to 3)
     - placement
     - -20.7, +1.1, -201.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r09_trial_netlist.rst
   * - 10, planned SRAM lead kept to placement; first tree and route at 813.80 ps
     - route, sign-off slack check only
     - +27.9 (sign-off), +7.0 placed
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 12,188 placed
     - r10_first_route.rst
   * - 11, room south of the port-channel pair blocked for global placement (seeds 1 and 3; not kept)
     - placement
     - +0.1, -14.8 (+7.0, +4.5 without)
     - 0, -51.8
     - n/a
     - n/a
     - n/a
     - 12,184, 12,161
     - r11_lane1_placement.rst
   * - 12, SRAM branch off the root buffer, arrivals on the global-routed tree, first trim (813.80 ps)
     - route, sign-off slack, clocks and electrical checks at both periods
     - +23.5 (sign-off), +17.4 flow
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 12,400
     - r12_sram_branch.rst
   * - 13, trim with restored trials; release layout
     - whole sign-off at both periods (SIGNOFF PASS)
     - +23.5 at 813.80 ps, +213.2 at 1,017.25 ps (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 12,400
     - r12_sram_branch.rst
   * - 14a, derivative placed at 1,017.25 ps (not kept)
     - placement
     - +39.9 at 1,017.25 ps (-163.6 at 813.80)
     - 0
     - n/a
     - n/a
     - n/a
     - 12,074
     - r14_compact_derivative.rst
   * - 14, release 4.0 derivative, 207.52 x 149.04 um, placed and routed at 813.80 ps
     - whole sign-off at 1,017.25 ps (SIGNOFF PASS, recorded and under the release bars)
     - +17.6 placed, +13.4 flow at 813.80 ps; +196.7 at 1,017.25 ps (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 12,423
     - r14_compact_derivative.rst
   * - 15, release 4.1, run 14's layout signed off at 813.80 ps
     - whole sign-off at 813.80 ps (SIGNOFF PASS, recorded)
     - +19.2 at 813.80 ps (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 12,423
     - r15_compact_1228.rst
   * - 16, release 4.2, release 3.0's part from the mended RTL
     - whole sign-off at both periods (SIGNOFF PASS, recorded)
     - -5.2 placed, +22.9 flow at 813.80 ps; +30.2 at 813.80 ps, +191.3 at 1,017.25 ps (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 12,465
     - r16_r17_ingest_mend.rst
   * - 17, release 4.2, the derivative from the mended RTL
     - whole sign-off at both periods (SIGNOFF PASS, recorded)
     - -9.0 placed, +27.9 flow at 813.80 ps; +29.9 at 813.80 ps, +206.2 at 1,017.25 ps (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 12,417
     - r16_r17_ingest_mend.rst
