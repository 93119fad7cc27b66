Release 1.0
===========

Release 1.0 of Crombec-CSI is commit 032ec22. It is signed off: a clean
``make signoff`` at that commit, under the sign-off command's release bars,
gave SIGNOFF PASS, and the project's checks passed on the same layout.

Clean rebuild
-------------

The commit was cloned into a new folder, ``build/`` was linked to an empty
cache folder, and one command rebuilt every level from the RTL to GDS and
the hand-off views, then ran the whole sign-off and the project checks::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10

It took 29 minutes 37 seconds of wall time on the 15-core machine, at most
8.7 GB of memory, and ended with exit status 0. The release bars allow
nothing open, and ``signoff/pending`` is empty. The record check found the
run's figures within its tolerance of ``signoff.csv`` (run 04). Compared one
by one, the 86 figures of the report equal those of run 04, but for the
simulator's own run time.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  power        3 of 3 items passed, 591 s
    PASS  routing      6 of 6 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  ir           2 of 2 items passed, 791 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crombec_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks that followed::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK clock PASS skew at most 38.1 ps, clock slew at most 73.9 ps
    CHECK views PASS
    CHECK vt_mix PASS 8.4% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1727 to 1728 flops
    12 passed in 149.52s (0:02:29)

The last line is the tests of the clock and view checks, which damage
copies of the final layout and see the checks fail.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 04)
     - Release rebuild
   * - setup slack at SS, func
     - +42.2 ps
     - +42.2 ps
   * - hold slack at FF / SS
     - +10.4 / +29.4 ps
     - +10.4 / +29.4 ps
   * - static IR drop, VDD
     - 1.19%
     - 1.19%
   * - power, ``workload`` at TT
     - 64.7 mW
     - 64.7 mW
   * - placed cells without taps
     - 73,207
     - 73,207
   * - die area, goal at most 35,476 um2
     - 35,475 um2
     - 35,475 um2
   * - report latency, 3 lanes
     - 64,327 cycles
     - 64,327 cycles
   * - SLVT share
     - 8.4%
     - 8.4%
   * - scan chains
     - 8 of 1,727 to 1,728 flops
     - 8 of 1,727 to 1,728 flops
   * - clock skew, worst mode and corner
     - 38.1 ps
     - 38.1 ps

Hand-off views
--------------

The rebuild wrote every view into ``build/backend/final/``, and the view
check held them to the final layout: ``crombec_csi.gds``, ``.lef``, ``.v``,
``.spef``, ``crombec_csi_func.sdc``, ``crombec_csi_shift.sdc``,
``crombec_csi_func_SS.lib``, ``crombec_csi_func_FF.lib``,
``crombec_csi_shift_SS.lib`` and ``crombec_csi_shift_FF.lib``. The
integration notes say which to use when.

Open at the release
-------------------

These stand in the README's open list with their figure and cause. None is
a sign-off item, so the pending list is empty.

- SINR accuracy at strong interference: 4 codes of error at 22 dB and 45 at
  32 dB interference-to-noise ratio, from L and L^-1 saturating at Q12 in
  16 bits and from the scaling of ``z`` (specification, Numerical range).
- Placement along the data flow: three attempts lost wire length or timing,
  and 27% of the lane cells lie outside the lane bay (run 04).
- SRAM timing, power and IR drop rest on typical-only views and the
  specification's per-macro figures, so they are estimates.
- The view check does not hold hold arcs to budgets and reads only the
  GDS outline; ``s_axis_tuser[9]``, reserved and unread, has no arcs.
- The sign-off's comparison of the synthesized netlist with the RTL rests
  on random runs for 1,013 registers; the project's equivalence run proves
  the placed netlist equal to the RTL.
