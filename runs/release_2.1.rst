Release 2.1
===========

Release 2.1 of Crombec-CSI is commit 7ee4e99, the layout of run 07: header
bit 37 (a reserved-type beat since the previous report) and the fix of the
bit 35 window, made as a metal-only ECO on release 2.0's routed layout. A
clean ``make signoff`` at that commit, under the sign-off command's release
bars, rebuilt release 2.0, signed it off, applied the ECO and signed
release 2.1 off: both runs gave SIGNOFF PASS, and every project check passed
on both layouts but the project's equivalence run of release 2.1's final
netlist, which ended open. Release 2.1 is therefore signed off by the
sign-off command and not yet by all of the project's own scripts
(``signoff/pending``).

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, ``HOME`` was an empty
folder, and one command ran it all::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 2.0 from the RTL to GDS and its hand-off views, ran
release 2.0's whole sign-off and project checks, then patched the sources,
synthesized the patched RTL, mapped the changed cones onto spare cells,
routed the branches (two rounds, as in run 07), built release 2.1's final
database and views, ran its whole sign-off and project checks, and last the
project's equivalence run. It took 84 minutes 11 seconds of wall time on the 15-core
machine and ended with exit status 2, from that last step alone. Compared
one by one, the 87 figures of release 2.0's report equal those of run 06,
and the 92 figures of release 2.1's equal those of run 07, but for the
simulator's own run time.

Release 2.0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 76 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  frozen       14 of 14 items passed, 304 s
    PASS  rtl          7 of 7 items passed, 1197 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-2.1: 31 passed; not applicable: antenna, rebuilt, levels

Release 2.1's goals are the limits' outline and latency, zero cells added
and moved, and release 2.0's power targets (33.19 mW against 40, 8.89 mW of
sequential and clock-tree power against 16). Its five faults are the flag
never set, never cleared, set by a configuration beat, surviving reset, and
bit 35 sampled at the old event, each caught by the bench.

The project checks on release 2.1's layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK clock PASS skew at most 44.7 ps, clock slew at most 199.8 ps
    CHECK views PASS
    CHECK vt_mix PASS 8.8% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1734 to 1735 flops
    12 passed in 132.41s (0:02:12)
    power table: 33.19 mW in 16 units, written to build/eco/backend/final/crombec_csi_power.rst
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

The same checks passed on release 2.0's layout, whose abstract equals
release 1.1's. The last step, the equivalence checker's verdict::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
      its share at 686 s; no-proof no relation between the registers was found

CI (``.ci/run``, which calls ``make test``) passed on a clean clone of
commit 8d66e0d with an empty ``HOME`` in 15 minutes; the commits after it
to 7ee4e99 change only the spare table's heading and documents.

Open at this release
--------------------

The project's equivalence run of release 2.1's final netlist against the
patched RTL ends open (``signoff/pending``); the sign-off's ``equiv`` and
``rtl`` pass, and each changed cone is proved in the mapping step. The
README's open list holds the rest: the clear of ``config_error`` on 13
spare gates, the SRAM clock lead of release 2.0's tree (now with its cause
and a fix for a respin), the same-cycle gate enables, coverage and mutant
scores near their bars, and the items carried from releases 1.0 to 2.0.
