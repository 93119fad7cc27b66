Run 11: why a lane is placed in two clusters
============================================

In run 09's placement lane 1 lies in two clusters, its body in the middle of
the lane bay and a second part south of the port-channel pair
(``runs/r09_units_placed.png``). Run 11 finds the cause and judges one fix
at placement, on run 10's flow and netlist at commit 49a7ae7 (``make
place``, 813.80 ps, SS with OCV, as in runs 09 and 10). Run 09 was rebuilt
from dd2a7b0 for the diagnosis and gave its recorded figures again
(496,298 um, -5.7 ps).

The cause
---------

The port-channel pair stands in the middle of the core's height, so a room
of 37.8 by 35.5 um lies south of it, between the ingest strip and the lane
bay, that the floorplan gives to no unit. Global placement spreads the
cells over all free core at about the mean density (the placer's minimum
feasible density is 0.50 against a target of 0.62), so the room always
takes some 600 to 730 um\ :sup:`2` of cells, and only the lanes border it.
Which lane fills it changes with the netlist and the seed:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area in the room (um2)
     - Joined to its lane
   * - run 09, seed 1
     - lane 1: 527
     - no, lane 0 lies between
   * - run 10 (baseline), seed 1
     - lane 0: 495
     - yes, lane 0 fills the bay's south end
   * - run 10 (baseline), seed 3
     - lane 2: 525, lane 0: 116
     - lane 2 no, lane 0 yes

Where the lane in the room is not the one at the bay's south end, the part
that goes there is its multiplier. In run 09 the far cluster of lane 1 has
3,560 cells. Its 394 registers are the operand registers (63), the eight
partial products of the first stage (198), the preset values (61), the
product register (65), six of the read registers (``operand_copy``) and the
conjugate flag, with 3,154 cells of logic between them. We followed
each net of the placed DEF through the buffers that placement added, with
the scan inputs left out. Then 194 functional nets cross between the
cluster and the rest of the design:

::

    111  in   operand A and B selects and the preset entry, from lane 1's own logic
     62  out  product_i and product_q, to lane 1's accumulator
      6  out  operand_copy, to lane 1's operand selects
      6  in   the read-word select into those six read registers
      9  other nets, one of them from the sequencer

No net of the cluster reaches an SRAM wrapper. The read buses end in the
wrappers' read registers and their fan-out logic, which lie by the pin face
of ``u_pc1`` at the bay's west edge (x 35 to 62 um, y 28 to 65 um). The
only read-bus nets that touch the cluster do so through scan-in pins, and
the lane's memory-side registers stay in its body (``row_copy`` and
``factor_row`` 0 of 256 each, ``operand_copy`` 6 of 32). Run 10 at seed 3
repeats the picture with lane 2 (3,554 cells, the same registers, 182
crossing nets, none to a memory).

So neither the read-bus fan-out nor a pull of memory-side registers draws
the cluster there. The cause is the bay's shape. The bay ends at the pair's
pin channel, the room south of the pair borders only its south-west corner,
and spreading fills that room as it fills the rest of the core. The placer
fills it with the block whose cut is narrowest for its size, a lane's
multiplier (about 26% of a lane's area behind some 190 nets), and it takes
that block from whichever lane lies nearest early in placement.

Every lane also places about 1,000 cells east of the macro column, by the
solver. These are its Rn and Gram output registers (348) and their write
logic, reached by 73 nets from the narrowing stage and driving 348 nets
into ``u_solver`` and ``u_sinr``. They are the same in all three lanes and
sit where their loads are, so they are not part of the split. They are
most of what keeps lane 1 at 91% in the baseline.

The fix tried
-------------

The cause points at the room, so global placement was kept out of it with a
soft blockage. The lanes' multipliers then had nowhere to go apart from
their lanes. The blockage was added in ``flow/global_place.tcl`` behind a
setting that was on for the trial:

::

    if {$settings(pair_south_blocked)} {
      set core [$block getCoreArea]
      set room [odb::dbBlockage_create $block $pair_west [$core yMin] [lindex $lane_bay 0] $pair_south]
      $room setSoft
    }

It covers x 16.20 to 53.96 um and y 2.16 to 37.68 um. Legalization and
repair may still use it, as they may use the pin-face channels. The room
then holds at most 47 um\ :sup:`2` of cells and no lane is split.

Before and after
----------------

Wire is the placer's final HPWL in the placement stage and the
HPWL after legalization. WNS and TNS are the stage's
``report_worst_slack`` and ``report_tns``. The lane shares count cell area
by box centre inside the lane bay (x 53.96 to 134.85 um), measured for lane 1
on the placed layout. The share for all three lanes is the flow's own figure
after global placement.

.. list-table::
   :header-rows: 1

   * - Seed, flow
     - HPWL (um)
     - Legalized HPWL (um)
     - WNS (ps)
     - TNS (ps)
     - Lane 1 in its bay
     - All lanes in the bay
     - Lane split off into the room
   * - 1, baseline
     - 505,842
     - 512,270
     - +7.0
     - 0
     - 91.0%
     - 84.2%
     - none (lane 0 fills it from the bay)
   * - 1, room blocked
     - 503,552
     - 509,912
     - +0.1
     - 0
     - 82.7%
     - 87.4%
     - none
   * - 3, baseline
     - 504,538
     - 510,891
     - +4.5
     - 0
     - 91.0%
     - 82.1%
     - lane 2's multiplier
   * - 3, room blocked
     - 492,564
     - 499,024
     - -14.8
     - -51.8
     - 85.1%
     - 84.2%
     - none

The blockage shortens the wire on both seeds (by 0.5% and 2.4%) and ends the
split, but WNS is worse on both, by 6.9 and 19.3 ps. The worst endpoints:

::

    seed 1, baseline:      u_recip.mantissa[11]$_DFF_P_/D                 7.0 (MET)
    seed 1, room blocked:  u_expand.scale_value[7]$_DFFE_PP_/D            0.1 (MET)
    seed 3, baseline:      u_expand.scale_value[0]$_DFFE_PP_/D            4.5 (MET)
                           g_lane[0].u_lane.product_i[27]$_DFF_P_/D       4.9 (MET)
    seed 3, room blocked:  g_lane[0].u_lane.product_i[25]$_DFF_P_/D     -14.8 (VIOLATED)
                           g_lane[2].u_lane.product_i[33]$_DFF_P_/D     -12.2 (VIOLATED)

The cells that the room no longer takes still have to go somewhere. They
move to the rooms above and below the macro column and into the east bay.
The lanes' cell area there rises from 551 to 817 um\ :sup:`2` at seed 1 and
from 557 to 979 um\ :sup:`2` at seed 3, so lane 1's share falls on both
seeds. At seed 3, lane 0 stretches from x 59 to 192 um under the column
(``runs/r11_units_seed3.png`` against ``runs/r11_units_blocked_seed3.png``).
The multiplier's second stage, which had 4.9 ps to spare in that seed's
baseline, then fails on 8 endpoints. The seed 1 loss falls in the descriptor read into ``u_expand``,
a class that has been among the closest since run 08.

The fix does not meet the bar of equal or better WNS on both seeds, so the
flow is unchanged. In the baseline the split costs no failing path
(lane 2 at seed 3 keeps +13.5 ps). A fix that keeps a lane whole would
need room in the bay for it, by a wider bay or a denser placement target,
and not only a closed room. Both change the floorplan or every unit's
spreading, and we have not tried them.

What was not checked
--------------------

- The baseline fails detailed placement at seed 2: two ``u_report``
  registers find no room in the east port strip. Seed 3 was
  taken in its place. With the room blocked, seed 2 places at +10.1 ps and
  498,849 um, but without a baseline it does not enter the comparison.
- Only placement was run. Neither layout went through the clock tree or
  routing, so the routed wire and congestion of the blockage are unknown.
- Two seeds per flow do not separate the blockage's effect on WNS from
  seed noise. The seed 1 loss falls in a class that the lanes do not
  touch.
- The figures come from the placed DEF and the placement logs. The picture
  is drawn by ``scripts/unit_map.py`` with the arguments of ``make
  unit-map`` on the placed DEF alone, since that target also builds the
  back end.
