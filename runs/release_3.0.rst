Release 3.0
===========

Release 3.0 of Crombec-CSI is the 1228.8 MHz speed grade of release 2.1, on
the layout of run 13, built from commit 0fcf475. A clean ``make signoff``
of that commit under the sign-off command's release bars rebuilt the block
from the RTL to GDS and its hand-off views, and gave SIGNOFF PASS in both
configurations: ``signoff/crombec_csi.toml`` at 983.04 MHz and
``signoff/crombec_csi_1228.toml`` at 813.80 ps. Every project check passed
on that layout, and ``signoff/pending`` is empty.

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, ``HOME`` was an empty
folder, and one command ran it all::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, placed, built the clock tree with the SRAM branch,
routed, trimmed the SRAM taps, ran the ECO stage and wrote the final
database, the GDS and the views; then it ran both whole sign-off runs, one
after the other, and the project checks. It took 56 minutes 4 seconds of wall time on
the 15-core machine and ended with exit status 0. Compared one by one, the
87 figures of each report equal those of run 13's recorded runs but for
the simulator's own run time and, at 983.04 MHz, the control mutants'
score, which counts the clock-gating bench outside a release only (95% in
run 13's record run, 85% here).

At 983.04 MHz::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 150 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At 1228.8 MHz::

    PASS  slack        36 of 36 items passed, 379 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks on the layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK bench_runs PASS 12 of 12 runs
    CHECK clock PASS skew at most 30.5 ps, clock slew at most 69.8 ps, SRAM lead 38.1 to 41.5 ps at func SS
    CHECK views PASS
    CHECK survivors PASS
    CHECK vt_mix PASS 14.5% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1922 to 1923 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    22 passed in 424.40s (0:07:04)
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

Figures
-------

Every figure that the README gives, from this rebuild:

.. list-table::
   :header-rows: 1

   * - Figure
     - 983.04 MHz
     - 1228.8 MHz
   * - setup slack at SS, both modes
     - +213.2 ps
     - +23.5 ps
   * - hold slack, worst corner (FF), both modes
     - +7.7 ps
     - +7.7 ps
   * - power, ``workload`` run at TT (estimate)
     - 34.51 mW (goal 40)
     - 39.21 mW (goal 50)
   * - sequential plus clock-tree power
     - 9.87 mW (goal 16)
     - 12.33 mW (goal 20)
   * - static IR drop, VDD
     - 0.53%
     - 0.59%
   * - planted faults caught
     - 11 of 11
     - none planted
   * - coverage, lines and branches
     - 96.0%, 92.0%
     - 96.0%, 92.0%
   * - mutants caught by the locked bench, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - view check, worst input and output slack
     - +215.4 ps (``rst_n``), +274.7 ps
     - +52.0 ps (``s_axis_tuser[10]``), +160.0 ps
   * - register skew at SS, TT, FF
     - 30.5, 25.3, 23.0 ps
     - the same layout
   * - SRAM clock lead at SS, every macro
     - 38.1 to 41.5 ps
     - the same layout
   * - report latency, largest configuration
     - 64,327 cycles
     - the same
   * - SLVT share, placed cells
     - 14.5% of 79,018
     - the same layout
   * - scan
     - 8 chains of 1,922 to 1,923 flops
     - the same layout
   * - outline, pins and pin order
     - abstract equal to release 1.1's
     - the same layout
   * - final netlist against the RTL
     - EQUIVALENT
     - the same netlist

The last step, the project's equivalence run of the final netlist against
the RTL, ended EQUIVALENT, with registers free, ``scan_en`` held low and a
reset of 8 cycles, guided by the synthesis's own build steps and the
failing-input tests of the clock and view checks passed (22 tests).

The first clean rebuild, of commit 3fb7f76, gave the same two SIGNOFF PASS
verdicts and the same figures, but two tests of the view check held run
10's figures (the worst input's name at a 700 ps period, and a driver of
more than 50 ps in a model written with it), failed on run 13's layout and
stopped ``make signoff`` before the abstract and equivalence steps. Commit
0fcf475 made the tests independent of the layout's figures; this rebuild
ran every step.

CI (``.ci/run``, which calls ``make test``) passed on a clean clone of
commit 3fb7f76 with an empty ``HOME`` in 909 s; the commits after it change
documents and the tests of the final layout's checks, which CI does not run.
