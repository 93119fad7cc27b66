Release 4.0
===========

Release 4.0 of Crombec-CSI adds the compact derivative, release 3.0's
netlist in a 207.52 x 149.04 um outline for parts that run only at
983.04 MHz (run 14), beside release 3.0's block, which is unchanged (run
13). Both come from commit 98b2f3a. A clean ``make signoff`` of that commit
under the sign-off command's release bars built both layouts from the RTL
to GDS and their hand-off views, and gave SIGNOFF PASS in all three
configurations: ``signoff/crombec_csi.toml`` and
``signoff/crombec_csi_1228.toml`` on release 3.0's layout, and
``signoff/crombec_csi_compact.toml`` on the derivative's. Every project
check passed on both layouts, and ``signoff/pending`` is empty.

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, ``HOME`` was an empty
folder, and one command ran it all::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL once, built release 3.0's layout, ran its two whole
sign-off runs and the project checks, and then made the derivative: its
placement from the same netlist, tree, routing, trim, ECO stage, final
database, GDS and views in ``build/compact/``, its whole sign-off run and
its project checks. It took 1 hour 53 minutes 42 seconds of wall time on the 15-core machine
and ended with exit status 0. Each configuration's record check compared
its 17 figures with ``runs/signoff.csv`` and passed, and the figures below
equal those of runs 13 and 14.

Release 3.0 at 983.04 MHz::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 1160 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 202 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 3.0 at 1228.8 MHz::

    PASS  slack        36 of 36 items passed, 480 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative at 983.04 MHz::

    PASS  placement    4 of 4 items passed, 42 s
    PASS  slack        36 of 36 items passed, 282 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 185 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project checks on release 3.0's layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK bench_runs PASS 12 of 12 runs
    CHECK clock PASS skew at most 30.5 ps, clock slew at most 69.8 ps, SRAM lead 38.1 to 41.5 ps at func SS
    CHECK views PASS
    CHECK survivors PASS
    CHECK vt_mix PASS 14.5% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1922 to 1923 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    22 passed in 481.38s (0:08:01)
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

and on the derivative's::

    CHECK clock PASS skew at most 26.8 ps, clock slew at most 75.7 ps, SRAM lead 39.1 to 41.1 ps at func SS
    CHECK views PASS
    floorplan check: PASS
    CHECK vt_mix PASS 15.4% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1921 to 1922 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    22 passed in 478.92s (0:07:58)
    compare_abstracts: outline 207.522 x 149.04 um, 231 pins, pins by edge west 143, east 67, south 9, north 10, 0 differences

The final netlist of each layout was proved EQUIVALENT to the RTL.

Figures
-------

Every figure that the README gives, from this rebuild:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 983.04 MHz (run 13)
     - 3.0 at 1228.8 MHz (run 13)
     - 4.0 derivative (run 14)
   * - die
     - 222.70 x 159.30 um, 35,475.5 um\ :sup:`2`
     - the same layout
     - 207.52 x 149.04 um, 30,929.1 um\ :sup:`2` (goal 31,000)
   * - setup slack at SS, both modes
     - +213.2 ps
     - +23.5 ps
     - +196.7 ps
   * - hold slack, worst corner (FF), both modes
     - +7.7 ps
     - +7.7 ps
     - +8.7 ps
   * - power, ``workload`` run at TT (estimate)
     - 34.51 mW (goal 40)
     - 39.21 mW (goal 50)
     - 34.81 mW (goal 40)
   * - sequential plus clock-tree power
     - 9.87 mW (goal 16)
     - 12.33 mW (goal 20)
     - 10.03 mW (goal 16)
   * - static IR drop, VDD
     - 0.53%
     - 0.59%
     - 0.51%
   * - planted faults caught
     - 11 of 11
     - none planted
     - 11 of 11
   * - coverage, lines and branches
     - 96.0%, 92.0%
     - 96.0%, 92.0%
     - 96.0%, 92.0%
   * - mutants caught by the locked bench, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - view check, worst input and output slack
     - +215.4 ps (``rst_n``), +274.7 ps
     - +52.0 ps (``s_axis_tuser[10]``), +160.0 ps
     - +188.0 ps (``scan_in[5]``), +302.2 ps
   * - register skew at SS, TT, FF
     - 30.5, 25.3, 23.0 ps
     - the same layout
     - 26.6, 24.8, 26.8 ps
   * - SRAM clock lead at SS, every macro
     - 38.1 to 41.5 ps
     - the same layout
     - 39.1 to 41.1 ps
   * - report latency, largest configuration
     - 64,327 cycles
     - the same
     - the same
   * - SLVT share, placed cells
     - 14.5% of 79,018
     - the same layout
     - 15.4% of 79,431
   * - scan
     - 8 chains of 1,922 to 1,923 flops
     - the same layout
     - 8 chains of 1,921 to 1,922 flops
   * - outline, pins and pin order
     - abstract equal to release 1.1's
     - the same layout
     - pins equal to release 1.1's by name, direction, layer, side and
       order, in the derivative's outline
   * - final netlist against the RTL
     - EQUIVALENT
     - the same netlist
     - EQUIVALENT

Later commits change only documents, the flow's comments and names, and
the order of CI's steps, which ``make signoff`` does not use. Rebuilt with
the flow of commit 981912f, both layouts' final DEFs equal those of this
rebuild.

What was not run
----------------

The derivative is not signed off at 813.80 ps, and no configuration times
it there. The tree stage's second pass and the trim's take-back of a worse
round did not run in either layout. The SRAM figures rest on typical-only
views, so power, IR drop and the timing through the SRAMs are estimates.
