Release 4.2
===========

Release 4.2 of Crombec-CSI lays out both parts again from RTL whose ingest
keeps ``s_axis_tready`` low while a configuration beat waits for the full
write buffer, so configuration beats right before a 512th channel beat no
longer move the schedule (design review, H1). Each part also hands off its
functional constraints at both clocks (H2). Release 3.0's part is run 16's
layout and the derivative is run 17's, both from commit d20e40b. A clean
``make signoff`` of that commit under the sign-off command's release bars
built both layouts from the RTL to GDS and their hand-off views, and gave
SIGNOFF PASS in all four configurations. Every project check passed on both
layouts, and ``signoff/pending`` is empty.

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, ``HOME`` was an empty
folder, and one command ran it all::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL once, built release 3.0's layout, ran its two whole
sign-off runs and the project checks, and then ran the derivative's. To
save time, the derivative's layout and views were built by a second
command, ``make LAYOUT=compact views``, in the same clone while the first
ran release 3.0's project checks. The first command then found them up to
date by their content stamps and went on to the derivative's sign-off runs
and checks. The whole took 2 hours 41 minutes 15 seconds of wall time on the 15-core machine,
and both commands ended with exit status 0. Each configuration's record
check compared its 17 figures with ``runs/signoff.csv`` and passed.

Both final DEFs equal those of runs 16 and 17 (SHA-256 f4048eaf... for
release 3.0's part, e4e071ec... for the derivative), so the records
of those runs stand.

Release 3.0's part at 983.04 MHz::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 481 s
    PASS  faults       12 of 12 items passed, 246 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At 1228.8 MHz::

    PASS  slack        36 of 36 items passed, 572 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative at 983.04 MHz::

    PASS  slack        36 of 36 items passed, 415 s
    PASS  faults       12 of 12 items passed, 228 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At 1228.8 MHz::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-compact-1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks on release 3.0's layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK bench_runs PASS 12 of 12 runs
    CHECK clock PASS skew at most 29.6 ps, clock slew at most 79.6 ps, SRAM lead 37.5 to 40.4 ps at func SS
    CHECK views PASS
    CHECK survivors PASS
    CHECK vt_mix PASS 14.0% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1922 to 1923 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    31 passed in 696.23s (0:11:36)
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

and on the derivative's::

    CHECK clock PASS skew at most 35.5 ps, clock slew at most 73.1 ps, SRAM lead 36.5 to 42.7 ps at func SS
    CHECK views PASS
    floorplan check: PASS
    CHECK vt_mix PASS 17.6% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1921 to 1922 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    31 passed in 684.59s (0:11:24)
    compare_abstracts: outline 207.522 x 149.04 um, 231 pins, pins by edge west 143, east 67, south 9, north 10, 0 differences

The view check held every functional constraints file to its period and
compared the models' hold slack with both sign-off runs of each layout, at
SS and FF in both modes. On release 3.0's part::

    check sdc func period: PASS clock period 1017.25 ps
    check sdc func_1228 period: PASS clock period 813.8 ps
    check hold func_FF against signoff-1228: PASS 226 ports against build/signoff-1228; inputs sign-off less model 0.3 (rst_n) to 1.2 ps (s_axis_tdata[13]); outputs sign-off less model 0.5 (m_axis_tdata[59]) to 0.9 ps (m_axis_tdata[8]); 0 without a sign-off slack of their own

The final netlist of each layout was proved EQUIVALENT to the RTL.

Figures
-------

Every figure that the README gives came out of this rebuild equal to the
recorded runs 16 and 17, but the mutant scores. At a release only the
locked bench counts, so the control mutants of the 983.04 MHz
configurations are 17 of 20 (19 of 20 with the clock-gating bench in runs
16 and 17). The README's table gives the figures.

What was not run
----------------

CI runs no early sign-off of ``crombec_csi-compact-1228``. The tree stage's
second pass and the trim's take-back of a worse round did not run in either
layout. The cause of the derivative models' hold pessimism of up to 8.8 ps
at ``s_axis_tuser[11]`` was not found. The SRAM figures rest on
typical-only views, so power, IR drop and the timing through the SRAMs are
estimates.
