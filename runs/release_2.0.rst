Release 2.0
===========

Release 2.0 of Crombec-CSI is commit a9bedd5, the layout of run 06. It is
release 1.1's function at half the power: clock gates in front of the SRAM
macros, register groups and idle units, 45 groups of spare cells, and
``scan_en`` timed in the shift mode. It is signed off: a clean
``make signoff`` at that commit, under the sign-off command's release bars,
gave SIGNOFF PASS, and the project's checks passed on the same layout.

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, ``HOME`` was an empty
folder, and one command rebuilt the block from the RTL to GDS and its
hand-off views, ran the whole sign-off, wrote the power table and ran the
project checks::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10 THREADS=8 BACKEND_THREADS=8

It took 32 minutes 48 seconds of wall time on the 15-core machine, at most
8.5 GB of memory, and ended with exit status 0. Compared one by one, the 87
figures of the report equal those of run 06, but for the simulator's own
run time.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 301 s
    PASS  power        3 of 3 items passed, 967 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 74 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals are the outline of the limits, the latency bound and release
2.0's two power targets (33.19 mW against 40, and 8.89 mW of sequential
and clock-tree power against 16). The six faults are release 1.1's three
saturation-flag faults and release 2.0's three gate faults.

The project checks on the same layout::

    power table: 33.19 mW in 16 units, written to build/backend/final/crombec_csi_power.rst
    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK clock PASS skew at most 44.7 ps, clock slew at most 199.8 ps
    CHECK views PASS
    CHECK vt_mix PASS 8.8% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1734 to 1735 flops
    12 passed in 130.82s (0:02:10)
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

CI (``.ci/run``, which calls ``make test``) passed on a clean clone of the
commit with an empty ``HOME``.

Open at this release
--------------------

The README's open list holds them: the SRAM clock pins lead the registers
by 110 to 138 ps at SS rather than the intended 40 ps, four unit gates and
the SRAM gates take same-cycle enables, and branch coverage and the mutant
score are close to their bars, besides the items carried from releases 1.0
and 1.1.
