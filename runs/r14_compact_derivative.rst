Run 14: the compact derivative
==============================

Run 14 is release 4.0's derivative, built with ``make LAYOUT=compact``. It
places and routes release 3.0's netlist of the 813.80 ps mapping in an
outline sized from each column's demand (specification, Compact
derivative). The floorplan
script sized a 207.52 x 149.04 um die (30,929.1 um\ :sup:`2`, 65.2% starting
utilization), and the first layout in it met every check of the sign-off at
983.04 MHz, so the outline was frozen at that size.

Outline
-------

The floorplan log gives the demand by column and the widths that it sets::

    netlist area by column: west 895.9, lane bay 7791.7, east bay 2936.8 um2
    cells 11624.4 um2, macros 7535.2 um2, core 203.20 x 144.72 um, die 207.52 x 149.04 um (30929.1 um2), starting utilization 65.2%
    demand at this height: lane bay 85.39 um, east bay 36.78 um, west column +1428.2 um2 spare
    widths: ingest 14.04, port-channel pair 33.44, lane bay 85.45, macro column 33.44, east bay 36.83, core 203.20 um

The stack fit check was seen to fail once, on a scratch copy of the settings
with a core of 209.52 x 140.40 um (a die of 30,947 um\ :sup:`2`, as large
but too low)::

    Error: floorplan.tcl, 185 the macro column is 134.04 um tall with its halos, more than the core's 140.40 less two channels

Placement
---------

Each idea was judged after placement by WNS at SS (flow period 813.80 ps,
so 983.04 MHz adds 203.45 ps), the HPWL of the last global placement and the
share of each bay's units inside it. Release 3.0's placement (run 13) is the reference.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at 813.80 ps
     - HPWL of the last global placement (um)
     - Lanes in their bay
     - East units in their bay
   * - release 3.0, seed 1
     - +0.4
     - 505,618
     - 84.3%
     - 98.1%
   * - derivative placed at 1017.25 ps, seed 1
     - -163.6 (+39.9 at 1017.25)
     - 507,540
     - 87.4%
     - 69.9%
   * - derivative, seed 1 (kept)
     - +17.6
     - 518,859
     - 87.8%
     - 69.5%
   * - derivative, seed 2
     - -1.6
     - 516,051
     - 86.7%
     - 68.6%
   * - search and report counted in the west column, seed 1
     - -5.8
     - 505,774
     - 93.5%
     - 47.0%
   * - search and report counted in the west column, seed 2
     - +4.5
     - 515,884
     - 93.5%
     - 46.7%

Placed at the derivative's own period, the timing-driven placer sees no
critical net and places for wire alone. The solver's ``first_high``
registers then missed 813.80 ps by 163.6 ps, while placed at 813.80 ps they
are not among the 20 worst endpoints (+17.6 ps worst). The
derivative is therefore placed, repaired and routed at 813.80 ps, as release
3.0 is, and signed off at 1017.25 ps.

In the kept placement, search and report leave the east bay for the room
north of ``u_hd`` beside the sequencer, and the lanes take the east bay's
west edge in front of ``u_ld2`` and ``u_ld3`` (picture
``r14_units_placed.png``). Counting search and report in the west column
narrows the east bay to 26.89 um, and the SINR unit is then pushed over the
macro column instead. That gave no better timing over two seeds, so the
plan's split stays. Counted by cell centre over each bay's whole height, the
lane bay holds cells on 58.6% of its area and the east bay, with its port
strip, on 58.7%. The rooms hold the units they were given::

    bay share: 87.8% of the lane_bay cells' area inside x 53.96 to 135.09 um
    bay share: 69.5% of the east_bay cells' area inside x 172.85 to 203.74 um
    room share: 91.5% of the 1074.8 um2 of cells in the room north of u_hd belong to u_sequencer*, u_expand*, u_search*, u_report*
    room share: 83.9% of the 224.3 um2 of cells in the room north of the macro column belong to g_lane*

The first global placement put the movable cells at 59.2% of the free area,
under the density of 0.62, so the density was not raised.

Global route
------------

The congestion report before detailed routing shows no overflow. Use rises
from 27.5% (run 13) to 33.0% of the resources::

    M3              583543        286969           49.18%             0 /  1 /  1
    M4              519247        213878           41.19%             1 /  0 /  1
    Total          3414372       1127147           33.01%             2 /  1 /  6

The tightest spot, at (142.5, 88.9) um, reads 115% of what detailed routing
can fill, and 0.2% of the die is above 100%.

Clock tree and trim
-------------------

The tree stage read the mean register arrival at 281.8 ps before the SRAM
branch and 280.4 ps after it, so its loop ended after one pass and a second
pass did not run. Register skew at that point was 37.4 ps. In two rounds
the trim resized four taps, put a buffer behind the taps of ``u_bd`` and
``u_ld1`` (the delay-cell path) and left those of ``u_pc0`` and ``u_ld2``.
No round was taken back::

    clock trim: error 144.1 ps2 before, 4.5 ps2 after, worst lead miss 1.0 ps

No violation class was left after routing, so the ECO stage ran with nothing
to repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at 813.80 ps
     - Hold FF
     - Overflow
     - DRC
     - Cells
   * - tree
     - +23.6
     - +5.8
     - n/a
     - n/a
     - 77,479
   * - global route, repaired
     - +12.7
     - +9.7
     - 0
     - n/a
     - 79,311
   * - detailed route
     - +13.3
     - +7.5
     - 0
     - 0
     - 79,311
   * - final
     - +13.4
     - +7.5
     - 0
     - 0
     - 79,313

Sign-off
--------

``signoff run signoff/crombec_csi_compact.toml`` passed every check but
``record``, which had no recorded figures yet. A second run with
``--record`` gave SIGNOFF PASS and wrote them to ``signoff.csv``::

    figures: bench_report_latency_cycles=64327 bench_cycles=64906 synth_cells=72424 die_area_um2=30929 core_area_um2=29407 cell_area_um2=12423 wire_length_um=6.4987e+05 power_mw=34.809 period_ns=1.0172 setup_slack_ns=0.19667 hold_slack_ns=0.008746 timed_endpoints=78843 exceptions=1 excepted_endpoints=0 sequential_clock_power_mw=10.027

.. list-table::
   :header-rows: 1

   * - Figure at 983.04 MHz
     - Release 3.0 (run 13)
     - Derivative (run 14)
   * - die area
     - 35,475.5 um\ :sup:`2`
     - 30,929.1 um\ :sup:`2` (goal 31,000)
   * - utilization, placed
     - 59.3%
     - 68.3%
   * - setup WNS
     - +213.2 ps
     - +196.7 ps
   * - hold WNS
     - +7.7 ps
     - +8.7 ps
   * - power, workload at TT
     - 34.51 mW
     - 34.81 mW (goal 40)
   * - sequential and clock tree
     - 9.87 mW
     - 10.03 mW (goal 16)
   * - static IR drop
     - 0.53%
     - 0.51%
   * - wire
     - 635,043 um
     - 649,874 um (+2.3%)
   * - register skew at SS, TT, FF
     - 30.5, 25.3, 23.0 ps
     - 26.6, 24.8, 26.8 ps
   * - SRAM lead at SS
     - 38.1 to 41.5 ps
     - 39.1 to 41.1 ps

The project's checks on the routed derivative all passed:

- clock check, with skew at most 26.8 ps, SRAM lead 39.1 to 41.1 ps at SS
  and SRAM-input hold at FF of at least 12.0 ps with 65 hold buffers there
  (2,598 in all)
- view check at 1017.25 ps
- floorplan and scan target check against the derivative's settings
- Vt mix, 15.4% SLVT
- scan shift through 8 chains of 1,921 to 1,922 flops
- 57 of 57 gate enables from a register
- the abstract's pins against release 1.1's by name, direction, layer, side
  and order, in the derivative's outline
- the final netlist EQUIVALENT to the RTL, in about 30 s

Left open:

- The placed timing of the derivative varies with the seed as release 3.0's
  does. The seed is pinned.
- The tree stage's second pass and the trim's take-back of a worse round
  did not run here.
- The sizing leaves out a pocket of 16.72 x 22.68 um north of ``u_pc0`` and
  west of ``u_hd``, so it asks for about 380 um\ :sup:`2` more bay than the
  floorplan gives, on the safe side. Where the west column needs more
  than its room, the sizing drops the excess instead of adding it to the
  lane bay.
