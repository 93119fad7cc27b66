Release 1.1
===========

Release 1.1 of Crombec-CSI is commit 1c3ae12. It adds the saturation flag
to the report as an ECO on release 1.0's routed database (run 05). It is
signed off: a clean ``make signoff`` at that commit, under the sign-off
command's release bars, gave SIGNOFF PASS for release 1.0 and for release
1.1, and the project's checks passed on both layouts.

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, and one command rebuilt
release 1.0 from the RTL to GDS and its hand-off views, ran its sign-off and
project checks, then patched the RTL and testbench, synthesized the patched
RTL, built the netlist patch, ran the ECO stage on release 1.0's final
database, wrote release 1.1's views and ran its sign-off and project
checks::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10

It took 53 minutes 54 seconds of wall time on the 15-core machine, at most
10.6 GB of memory, and ended with exit status 0. Both sign-off runs compared
the locked limits and found every figure within tolerance of
``runs/signoff.csv``. Compared one by one, the 91 figures of release 1.1's
report equal those of run 05, but for the simulator's own run time.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crombec_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  frozen       5 of 5 items passed, 266 s
    PASS  clocks       10 of 10 items passed, 601 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 82 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crombec_csi-1.1: 31 passed; not applicable: antenna, rebuilt, levels

The ECO stage in the rebuild added the same cells as run 05::

    eco_netlist: 1 nets with equal signatures differ, built anew
    eco_netlist: 369 cells (10 registers), 370 nets, 2 pins rewired
    functional ECO: 9 new registers of u_gate_solver.u_icg on eco_clock_buffer0, fed from clknet_0__04806_
    functional ECO: 370 cells added in all, fill aside

The project checks on release 1.1's layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK clock PASS skew at most 39.1 ps, clock slew at most 73.8 ps
    CHECK views PASS
    CHECK vt_mix PASS 8.5% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1728 to 1729 flops
    12 passed in 120.27s (0:02:00)
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

The project's equivalence run of release 1.1's final netlist against the
patched RTL ended with no difference found, and the same checks passed on
release 1.0's layout as in its own release record.

Continuous integration
----------------------

``.ci/run`` from a clean clone of the same commit, with an empty home
folder, passed in 801 s. It now runs release 1.1's bench beside release
1.0's.

What was not run
----------------

The commits after 1c3ae12 change only documents, the tool notes and the
list of prerequisites that ``make signoff`` looks for, so they were not
rebuilt.
