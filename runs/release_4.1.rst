Release 4.1
===========

Release 4.1 of Crombec-CSI signs the compact derivative off at 1228.8 MHz
on its own layout (run 15), so that both parts are offered at both clocks,
and adds the models' hold side to the check of the hand-off views. Neither
layout changed: release 3.0's block is run 13's layout and the derivative
is run 14's. Both come from commit 2f119af. A clean ``make signoff`` of that
commit under the sign-off command's release bars built both layouts from
the RTL to GDS and their hand-off views, and gave SIGNOFF PASS in all four
configurations: ``signoff/crombec_csi.toml`` and
``signoff/crombec_csi_1228.toml`` on release 3.0's layout, and
``signoff/crombec_csi_compact.toml`` and
``signoff/crombec_csi_compact_1228.toml`` on the derivative's. Every
project check passed on both layouts, and ``signoff/pending`` is empty.

Clean rebuild
-------------

The commit was cloned into a new folder next to the locked limits,
``build/`` was linked to an empty cache folder, ``HOME`` was an empty
folder, and one command ran it all::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL once, built release 3.0's layout, ran its two whole
sign-off runs and the project checks, and then built the derivative from
the same netlist, ran its two whole sign-off runs and its project checks.
It took 1 hour 58 minutes 45 seconds of wall time on the 15-core machine
and ended with exit status 0. Each configuration's record check compared
its 17 figures with ``runs/signoff.csv`` and passed.

Both final DEFs equal those of release 4.0's rebuild and of runs 13 and 14
(SHA-256 6207b7a6... for release 3.0's layout, b1833a8d... for the
derivative's), so the records of those runs stand.

Release 3.0 at 983.04 MHz::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  faults       11 of 11 items passed, 158 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 3.0 at 1228.8 MHz::

    PASS  slack        36 of 36 items passed, 367 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative at 983.04 MHz::

    PASS  slack        36 of 36 items passed, 222 s
    PASS  faults       11 of 11 items passed, 167 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative at 1228.8 MHz::

    PASS  slack        36 of 36 items passed, 231 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crombec_csi-compact-1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks on release 3.0's layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK bench_runs PASS 12 of 12 runs
    CHECK clock PASS skew at most 32.2 ps, clock slew at most 70.0 ps, SRAM lead 36.4 to 39.7 ps at func SS
    CHECK views PASS
    CHECK survivors PASS
    CHECK vt_mix PASS 14.5% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1922 to 1923 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    28 passed in 523.99s (0:08:43)
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

and on the derivative's::

    CHECK clock PASS skew at most 26.9 ps, clock slew at most 76.1 ps, SRAM lead 34.8 to 39.7 ps at func SS
    CHECK views PASS
    floorplan check: PASS
    CHECK vt_mix PASS 15.4% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1921 to 1922 flops
    CHECK gate_enables PASS 57 of 57 gates enabled straight from a register
    28 passed in 495.42s (0:08:15)
    compare_abstracts: outline 207.522 x 149.04 um, 231 pins, pins by edge west 143, east 67, south 9, north 10, 0 differences

The view check compared the models' hold slack with both sign-off runs of
each layout, at SS and FF in both modes. On the derivative::

    check hold func_FF against signoff-1228: PASS 226 ports against build/compact/signoff-1228; inputs sign-off less model 0.7 (scan_in[3]) to 7.7 ps (s_axis_tuser[10]); outputs sign-off less model 0.3 (scan_out[7]) to 1.5 ps (scan_out[1]); 0 without a sign-off slack of their own

The final netlist of each layout was proved EQUIVALENT to the RTL.

Figures
-------

Every figure that the README gives, from this rebuild, beside the run that
recorded it:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 983.04 MHz (run 13)
     - 3.0 at 1228.8 MHz (run 13)
     - Derivative at 983.04 MHz (run 14)
     - Derivative at 1228.8 MHz (run 15)
   * - die
     - 35,475.5 um\ :sup:`2`
     - the same layout
     - 30,929.1 um\ :sup:`2` (goal 31,000)
     - the same layout
   * - setup slack at SS, both modes
     - +213.2 ps
     - +23.5 ps
     - +196.7 ps
     - +19.2 ps
   * - hold slack, worst corner (FF), both modes
     - +7.7 ps
     - +7.7 ps
     - +8.7 ps
     - +8.7 ps
   * - power, ``workload`` run at TT (estimate)
     - 34.51 mW (goal 40)
     - 39.21 mW (goal 50)
     - 34.81 mW (goal 40)
     - 39.59 mW (goal 50)
   * - sequential plus clock-tree power
     - 9.87 mW (goal 16)
     - 12.33 mW (goal 20)
     - 10.03 mW (goal 16)
     - 12.53 mW (goal 20)
   * - static IR drop, worst rail
     - 0.53%
     - 0.59%
     - 0.51%
     - 0.57%
   * - planted faults caught
     - 11 of 11
     - none planted
     - 11 of 11
     - none planted
   * - coverage, lines and branches
     - 96.0%, 92.0%
     - 96.0%, 92.0%
     - 96.0%, 92.0%
     - 96.0%, 92.0%
   * - mutants caught by the locked bench, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - view check, worst input and output setup slack
     - +211.1 ps (``rst_n``), +256.7 ps
     - +54.8 ps (``s_axis_tuser[10]``), +137.5 ps
     - +187.1 ps (``scan_in[5]``), +283.6 ps
     - +16.4 ps (``s_axis_tuser[11]``), +130.8 ps
   * - models' hold slack at FF, worst input and output
     - +13.4 ps (``m_axis_tready``), +44.5 ps
     - the same views
     - +15.8 ps (``s_axis_tdata[60]``), +43.4 ps
     - the same views
   * - register skew at SS (clock check)
     - 32.2 ps
     - the same layout
     - 26.2 ps
     - the same layout
   * - SRAM clock lead at SS, every macro (clock check)
     - 36.4 to 39.7 ps
     - the same layout
     - 34.8 to 39.7 ps
     - the same layout
   * - report latency, largest configuration
     - 64,327 cycles
     - the same
     - the same
     - the same
   * - SLVT share, placed cells
     - 14.5% of 79,018
     - the same layout
     - 15.4% of 79,431
     - the same layout
   * - scan
     - 8 chains of 1,922 to 1,923 flops
     - the same layout
     - 8 chains of 1,921 to 1,922 flops
     - the same layout
   * - outline, pins and pin order
     - abstract equal to release 1.1's
     - the same layout
     - pins equal to release 1.1's by name, direction, layer, side and
       order, in the derivative's outline
     - the same layout
   * - final netlist against the RTL
     - EQUIVALENT
     - the same netlist
     - EQUIVALENT
     - the same netlist

The sign-off's figures equal the recorded ones of runs 13, 14 and 15. The
view check's and the clock check's figures come from release 4.1's views,
which are timed on the sign-off's own parasitics and carry the outputs'
derates, so they differ from release 4.0's record (run 15's record gives
both).

What was not run
----------------

CI runs no early sign-off of ``crombec_csi-compact-1228``; the release run
is its only whole run besides run 15. The tree stage's second pass and the
trim's take-back of a worse round did not run in either layout. The cause
of the models' 5.0 to 14.0 ps of hold pessimism at ``s_axis_tuser[10]``
and ``[11]`` was not found. The SRAM figures rest on typical-only views, so
power, IR drop and the timing through the SRAMs are estimates.
