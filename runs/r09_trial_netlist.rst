Run 09: the trial netlist of release 3.0
========================================

Run 09 is the placed trial netlist of the 1228.8 MHz speed grade, at
commit dd2a7b0 (``make place path-classes``). Run 08
had shown that synthesis for 813.80 ps meets the period at placement with
release 2.1's RTL, so the changes of run 09 carry out the plan's structure
rather than shorten paths: every clock-gate enable from a register set a
cycle ahead, the SRAM read buses and the issue register registered again
beside each lane, the gather write registered in front of ``u_bd``, spare
groups with both constants, and a wider lane bay. None of them adds a cycle
to the schedule. Timing is the flow's own at placement, at SS with OCV,
uncertainty and the planned SRAM clock offsets, as in run 08.

Gate enables
------------

On run 08's netlist 31 of the 48 gates decoded their enable in their own
cycle, which ``scripts/check_gate_enables.py`` (``make
check-gate-enables``) reports:

::

    \u_sinr.u_gate_unit.u_icg: enable from AND3x1_ASAP7_75t_L \u_sinr.u_gate_unit._19_ after INVx1_ASAP7_75t_L
    CHECK gate_enables FAIL 17 of 48 gates enabled straight from a register

The SRAM wrappers now take ``request_next`` a cycle early and register it
for the macro's gate and ``ce_in``. Each requester forms it from state it
already had: the ingest's channel write gains a write register, the
sequencer decodes its reads a cycle earlier, the solver's row writes are
foretold by a counter started at each take, and the fetch and the ingest
buffer give their next counts. The lanes' vector, Rn and Gram gates open on
load flags set from the stage before the write, the SINR unit, the search
and the report have unit-open registers set from the next cycle's state,
and the ingest and the fetch have registered flags in place of decoded
tags. The specification's gate table lists each enable (Clocks, gating and
reset). All 57 gates now pass:

::

    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register

At placement the gate enables have +329.9 ps or more, and the SRAM inputs
+110.3 ps (solver into ``u_ld2``), both with the planned early clocks.

Broadcasts registered where they fan out
----------------------------------------

Each lane takes the 32-bit word that it reads from ``u_pc0``, ``u_pc1`` or
``u_bd`` from an operand register beside it, and the ``u_ld`` row from a
256-bit row register, so a read's data reaches the lane at *t* + 3 and the
sequencer issues the read a cycle earlier. Each lane also has its own copy
of the issue register's operation fields, loaded from the sequencer's
previous stage, and the gather words go through a register in front of
``u_bd`` with a one-hot select for each 32-bit slot. The model's table of
added cycles stays zero; the bench measures 64,327 cycles at three lanes
and 44,359 at four, equal to the model.

Bays
----

We judged the bays at placement by wire (the placer's HPWL) and WNS. The
flow prints the share of each bay's units, by cell area, that lies inside
the bay. ``settings(bay_regions)`` holds a bay's units there with a region.

.. list-table::
   :header-rows: 1

   * - Netlist, lane bay width
     - Regions
     - Seed
     - WNS (ps)
     - HPWL (um)
     - Lane share
     - East share
   * - run 08's structure, 74.25 um
     - none
     - 1
     - +4.0
     - 495,343
     - n/a
     - n/a
   * - run 08's structure, 74.25 um
     - lanes and east-bay units
     - 1
     - detailed placement failed
     - 804,843
     - n/a
     - n/a
   * - run 08's structure, 74.25 um
     - east-bay units
     - 1
     - +6.7
     - 563,398
     - n/a
     - n/a
   * - read registers in, 74.25 um
     - none
     - 1
     - -0.0
     - 508,120
     - 69.5%
     - 98.9%
   * - read registers in, 74.25 um
     - lanes and east-bay units
     - 1
     - -162.9
     - 763,528
     - 100%
     - 99.2%
   * - issue copies and gather register in, 74.25 um
     - none
     - 1
     - +1.6
     - 503,340
     - 65.7%
     - 95.7%
   * - the same, regions built from a free placement
     - lanes and east-bay units
     - 1
     - -135.6
     - 557,389
     - 100%
     - 99.2%
   * - the same, 85.21 um (run 09)
     - none
     - 1
     - -5.7
     - 496,298
     - 82.3%
     - 97.8%
   * - the same, 85.21 um
     - none
     - 2, 3
     - +15.6, -14.5
     - 500,569, 517,238
     - 82.2%, 69.8%
     - 96.9%, 70.4%
   * - the same, 85.21 um
     - lanes and east-bay units
     - 1, 2, 3
     - -20.7, +1.1, -201.5
     - 551,325, 558,053, 624,574
     - 100%
     - 99.1% to 99.2%
   * - the same, 90.72 um
     - none
     - 1
     - +4.3
     - 488,475
     - 85.1%
     - 69.8%
   * - the same, 90.72 um
     - lanes and east-bay units
     - 1
     - -69.4
     - 574,303
     - 100%
     - 99.2%

Three causes came out of the failing paths, each fixed in turn:

- With the lanes held, the sequencer's operand broadcast (``op_b_index``
  and ``op_b_source`` into every lane's operand select, -162.9 ps over 42
  endpoints) and the gather write into ``u_bd`` (-78.0 ps) ran long. The
  issue register copies and the gather register removed both classes.
- A region keeps out every cell that is not in its group, not only the
  group's cells in, so the sequencer and the unnamed top cells were pushed
  out of the lane bay, and the report's output inverters to the west of the
  east bay (-251.8 ps on ``m_axis_tdata``). The regions are now built after a
  free placement, each taking its units and every other cell already inside
  it, and cells that repair adds join the region they lie in.
- The lanes, the sequencer and the memory-port logic need about 12,700
  um\ :sup:`2` at the placement density, against 10,800 in the bay of 74.25
  um, while the east-bay units use about 4,700 of 8,900. The macro column
  moved 10.96 um east (``settings(lane_share)`` 0.54 to 0.62).

With the regions, the lanes then sit wholly in their bay, but a lane may be
placed in two clusters (lane 1 in ``runs/r09_units_bays.png``), and its
narrowing stage's writes into the 32-entry vector and the Rn registers
stretch: -135.6 ps in the 74.25 um bay, and -201.5 ps with seed 3 in the
wider one, with 9.5% to 24% more wire. Without regions the wider bay keeps
82% of the lanes' area inside it, with 1.4% less wire than before and WNS
within 15 ps over three seeds, so run 09 holds no bay. A write-data
register per group of vector entries would shorten the stretched writes,
but it costs a cycle that the eight-cycle distance between a group's result
and its next use must absorb; we have not worked that through.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - synthesized cells
     - 71,659
     - 72,651
   * - registers
     - 13,830
     - 15,339
   * - clock gates
     - 48
     - 57
   * - gates enabled straight from a register
     - 17
     - 57
   * - placed cells, taps included
     - 80,107
     - 80,492
   * - placed cell area (um2)
     - 11,674
     - 12,161
   * - starting utilization (flops as scan twins, macros)
     - 55.1%
     - 56.7%
   * - placed utilization
     - 56.9%
     - 58.3%
   * - SLVT share
     - 11.5%
     - 12.0%
   * - placed WNS, TNS (ps)
     - +4.0, 0
     - -5.7, -7.4
   * - endpoints within 40.7 ps
     - 389
     - 287
   * - HPWL (um)
     - 495,343
     - 496,298
   * - lanes' share of the lane bay
     - 65.7% (first measured after the read registers)
     - 82.3%
   * - latency, largest configuration, three lanes
     - 64,327
     - 64,327

The closest classes at run 09's placement:

::

    start                            end                               worst ps % period endpoints
    sram u_hd                        u_expand                              -5.7     -0.7        14
    u_recip                          u_recip                               12.6      1.5        18
    u_expand                         u_expand                              13.3      1.6        32
    lanes                            lanes                                 14.3      1.8        90
    u_solver                         u_solver                              18.3      2.3       104
    u_sinr                           u_sinr                                22.1      2.7        26
    sram u_hd                        u_sequencer                           35.8      4.4         3
    287 endpoints in 7 classes, 2 of them failing

The worst is the descriptor read from ``u_hd`` into the expansion's scale
value, the first class of run 08, at -5.7 ps on 14 endpoints, well within
5% of the period. The lane accumulator loop's worst endpoint has +24.1 ps
(``acc_i`` to ``acc_i``), so the loop stays as it is.

What was not checked
--------------------

- Placement timing has no clock tree, so skew and the tree's real SRAM lead
  come with the next stage.
- Results move with the placer's seed: the same netlist and settings gave
  -14.5 to +15.6 ps over three seeds without regions, and -201.5 to +1.1 ps
  with them.
- The three issue register copies and the gather register run on the free
  clock or their own gates; their power was not measured.
- The assertions that tie the solver-write counter to the solver's own
  request and the early ``u_hd`` request are left out of the sign-off's
  bench build. They run in the reset check's four-state runs and, since
  run 10, in ``make check-bench-runs``, which makes every bench run in the
  four-state simulator and fails on any assertion (seen failing with the
  counter's first row removed: ``solver_rows_counted`` fires).
