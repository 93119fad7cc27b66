Run 05: the saturation flag as a functional ECO
===============================================

Release 1.1 adds the saturation flag (bit 22 of each block header) to
release 1.0. It is built as an ECO on release 1.0's routed database: the
RTL and testbench changes are patches in ``eco/``, ``make`` applies them to
copies, and a scripted stage adds the new cells into free sites of release
1.0's final layout. Release 1.0 still builds from ``rtl/`` and ``tb/`` to the
same database. This run decided three things: where the new logic goes,
which netlist the sign-off proves the ECO against, and how the new
registers are clocked.

The change
----------

The solver keeps one flag per hypothesis, cleared when it captures the
hypothesis's subband 0 and set one cycle after a narrowing of L or
L\ :sup:`-1` saturates. The report copies the flag of the hypothesis that it
takes into both block headers. The lanes, the SINR unit, the search and the
``u_ld`` word layout are untouched. Ten registers are new (eight flags, the
registered event, the report's held flag); the two bits of the output beat
and its skid buffer change function.

The first version checked the rounded value, as the narrowing does. Its
check hangs behind the rounding shifter, the slowest path of the solver,
and the ECO's own cells could not meet setup there (-78 ps with the cells
where placement first put them, -10 ps once they sat beside the solver's
registers). The check now reads rounding's sum ahead of the shift: a result
fits in 16 bits exactly when the bits of the sum from 15 + s up equal its
sign. An L entry of exactly -32768 on the subdiagonal, whose negation at the
row write saturates, is checked on the L registers as row 0 is written. The
model and the RTL agree on every case, the directed ``saturation_flag`` case
included.

Trial: the fresh synthesis against release 1.0
----------------------------------------------

Before the ECO was built, the sign-off's equivalence compared release 1.0's
final netlist with a fresh synthesis of the patched RTL:

::

    FAIL  equiv        5 of 6 items passed, 206 s
          fail registers: 2 of 13819 registers' next states differ from the synthesised
          netlist: u_report.m_axis_tdata[22], u_report.skid_data[22]
          note: 10 registers of the synthesised netlist have no partner: u_report.held_saturated,
          u_solver.saturated[0], ...

The two differing registers and the ten new ones are the change. But the
check also left 89 registers undecided, all of them partial products of the
lanes' multipliers. Synthesis optimises across the units' borders, and the
change moved its timing and cell choices in every unit: the lanes of the
fresh netlist differ in cell count from release 1.0's (11,812 against
12,044 in lane 0), though their RTL is the same. Synthesis with the
operator choices of release 1.0's run (``-like``) kept 146 of 158 operators
and still left 75 registers undecided. Against the finished ECO netlist the
fresh synthesis left 145 registers undecided, in the lanes, the solver's
accumulator, the reciprocal and the expansion.

So the sign-off's reference for release 1.1 is release 1.0's synthesized
netlist with the same netlist patch as the layout
(``build/eco/netlist/crombec_csi.v``). Against it the equivalence of the
final netlist passes in under four minutes. The link to the RTL is proved by
the project's equivalence run, the final netlist against the patched RTL,
with the build steps of both syntheses as hints (``make eco-equiv``, under a
minute). The fresh synthesis's steps alone prove it too; release 1.0's alone
left it open after 700 s (``tools/README.rst``). The
sign-off's own comparison with the RTL leaves 1,020 of 42,471 points to
random runs, as it did for release 1.0.

The netlist patch
-----------------

``scripts/eco_netlist.py`` walks back from every new register and every
register whose function changed, through the fresh synthesis, and copies a
cell only where no net of release 1.0 computes the same thing. A net of
release 1.0 serves if its cone has the same structure (buffers and drive
strength aside), or if it has the same values on 4,096 random patterns and
ABC's ``cec`` proves the two cones equal. The first patch reused nets on
their values alone, and the sign-off's equivalence found
``u_solver.saturation_event`` wrong: a reused net differed only where a sum
is exactly -32768. The proof now rejects such nets (one in this patch), and
``tests/test_eco_netlist.py`` plants one. The router's own
``update_netlist``, given the fresh netlist, would have replaced 15,267
cells and turned the scan flops back into plain flops, so it was not used.

The patch holds 369 cells, 10 of them registers, and reuses 295 nets of
release 1.0. One cell of release 1.0, ``u_report._3424_``, which selected
bit 22 before, now drives nothing. It stays, as the ECO removes no cell.

The layout stage
----------------

``flow/functional_eco.tcl`` runs on a copy of release 1.0's final database:

- New cells start where the cells that drive them and that they drive sit,
  move off the SRAMs, and are legalized with every other cell locked, after
  the fill around them is taken out.
- The registers are made as scan flops. The nine in the solver get a clock
  buffer of their own (``eco_clock_buffer0``), fed from the net above the
  nearest leaf of the solver's clock gate. The first full sign-off, with the
  new registers spread over existing leaves, failed only the clock slew
  limit at TT (62.2 ps against 60): the solver's leaves were already near
  it. The report's held flag joins the nearest leaf of the free clock.
- Each new register enters a chain ahead of a register whose clock arrives
  within 0 to 20 ps of its own at both corners. The chains end at 1,728 and
  1,729 flops, and the scan check shifts through all eight.
- Every net that gained or lost a pin is routed again, incrementally. A
  repair round, with every start cell marked as not to be touched, would
  size or buffer only new cells; none was needed.

.. image:: r05_added_cells.png

The added cells, from ``make eco-picture`` (fill aside):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Kinds
   * - solver
     - 275
     - 9 scan flops, 47 inverters, 33 AO32, 19 AO21, 17 OR2, 13 AND2, 13
       NOR2, 11 AO221, 10 NAND2, 10 XOR2 and 93 others
   * - top (the check of the L registers, beside the ``u_ld`` SRAMs)
     - 66
     - 28 AND2, 22 inverters, 6 OR2, 4 AND3, 4 OR3, 1 BUFx24, 1 INVx4
   * - report
     - 28
     - 1 scan flop and 27 gates
   * - clock tree
     - 1
     - BUFx8
   * - total
     - 370
     -

Figures
-------

Sign-off of release 1.0 (run 04) against that of release 1.1 (this run),
both SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup WNS at SS (func)
     - +42.2 ps
     - +25.5 ps
   * - hold WNS at SS / FF
     - +29.4 / +10.4 ps
     - +29.4 / +10.4 ps
   * - power, ``workload`` run at TT
     - 64.69 mW
     - 64.70 mW
   * - static IR drop
     - 1.19%
     - 1.19%
   * - wire
     - 594.1 mm
     - 598.1 mm
   * - placed cell area
     - 11,413 um2
     - 11,452 um2
   * - clock skew, sign-off
     - 32 ps
     - 33 ps
   * - cells added, moved, removed, resized
     - n/a
     - 370, 0, 0, 0
   * - nets routed again
     - n/a
     - 711

The worst setup path is now the solver's own narrowing, from
``result_shift`` through the rounding into ``lower_q`` (+25.5 ps), which the
new cells slow by loading its nets; the new check itself ends with more to
spare. The router's own figures at the stage went from +31.3 to +15.5 ps of
setup at SS and stayed at +10.0 ps (FF) and +29.8 ps (SS) of hold. Wire grew by 4 mm, more than the new cells need, because the 711
nets routed again, the scan and clock nets among them, do not take their old
paths.

::

    PASS  equiv        6 of 6 items passed, 222 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  frozen       5 of 5 items passed, 248 s
    PASS  clocks       10 of 10 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 986 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 96 s
    SIGNOFF PASS crombec_csi-1.1: 30 passed; not applicable: antenna, rebuilt, levels, record

The project checks on the same layout: latency 64,327 cycles (as release
1.0), the reset check 17 of 17 runs, clock insertion 221.3 to 260.4 ps at SS
with 39.1 ps of skew and at most 73.8 ps of slew, the view check, SLVT 8.5%,
the scan check of eight chains of 1,728 to 1,729 flops, the tests of the
final-layout checks, and the abstract equal to release 1.0's (231 pins, 249
pin shapes, 0 differences).

Tests of the flag
-----------------

The three planted faults (flag held at 0, L\ :sup:`-1` check removed, flag
not cleared) are each caught by the bench. Of five hand mutants of the check
logic, four are caught by the directed case; the fifth drops the sign term
of the Q part's rounding sum, which changes only an exact tie at the
negative limit of an L entry. No L narrowing can reach that tie: it needs
W x rm = -65537 x 2\ :sup:`p+1`, and 65537 is prime, so W = -65537 and rm =
2\ :sup:`p+1`, which the reciprocal never returns for the pivots that give
that p (``test_lower_narrowing_has_no_tie_at_the_negative_limit``). The
sign-off drew no mutant in the new lines; its bars hold (28 of 30 and 18 of
20).

Not checked
-----------

- The equivalence of the final netlist with a fresh synthesis of the
  patched RTL: 145 registers stay undecided (above).
- The clock tree was not held by ``[frozen]``, since the new buffer and
  registers change it; the clock check measures it instead.
