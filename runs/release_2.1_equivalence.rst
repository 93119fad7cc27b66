Release 2.1 equivalence: a proof through the fresh synthesis
=============================================================

Release 2.1 (commit 7ee4e99) is a metal-only ECO on release 2.0's routed
layout, and its final netlist is release 2.0's final netlist with spare cells
rewired. The project's equivalence run of that netlist against the patched RTL
ended open at its 900 s budget in five trials, each guided by build steps of a
synthesis (``tools/README.rst``). We tried routes in which no build steps guide
the search on the final netlist, and found one that proves it. It is made of
two proofs that meet at the fresh synthesis of the patched RTL. All inputs
came from the clean build of 7ee4e99 described
in the release 2.1 record, and the excerpts of the checker's logs are in
``tools/logs/eco21_equiv_routes.txt``.

The proof
---------

The first job proves the fresh synthesis of the patched RTL against that RTL,
guided by the build steps of the same synthesis. The project proves its
placed netlist in the same way, and here the steps lead exactly to the netlist
under test. The job closed in 27 s.

The second job proves the final netlist against the fresh synthesis, with no
hints. The ECO kept every register and its name, and the fresh synthesis keeps
the same names, so the checker matches all 13,878 registers and clock gates of
the fresh synthesis with those of the final netlist and is left with the logic
between them. That logic differs by 968 cells spread over the lanes, which the
checker proves equal cone by cone. The spare flop that holds the reserved-beat
flag is given the flag's register name in the checker's own copy of the
netlist, so it is matched like the others. The job closed in 118 s. With 3
threads it took 125 s, and 211 s without the renamed flop.

Each job claims that every run of its candidate from the reset is a run of its
reference, so together they claim it for the final netlist against the patched
RTL. Both jobs hold scan enable low, hold the reset for 8 clocks, compare the
eight memory macros at their pins, and give the same reset and clock, so the
two claims chain. The make rule in ``tools/eco21_equiv.mk`` runs both jobs
and passes only when both pass. It takes the build folder of a 7ee4e99
checkout as ``RELEASE21_BUILD``, and ran in 144 to 149 s with 4 threads; run
from commit 3199fa9 against the clean build of 7ee4e99 it passed in 149 s. With
release 2.0's final netlist in place of release 2.1's, the second job ends
with a difference within 15 s, at report bit 37, and names exactly the four
changed registers (``report_header[35]``, ``report_header[37]``,
``reserved_seen`` and ``config_error``), so the rule is seen to fail on a
netlist without the ECO.

Routes tried
------------

Wall times are with 2 to 4 threads, those of the chain with 4 in the make
rule, whose jobs have the 900 s budget of the project's other runs.

.. list-table::
   :header-rows: 1

   * - Route
     - Settings
     - Wall time
     - Verdict
   * - Names
     - registers paired one to one, reference registers named after the RTL
       nets they drive, flag's spare flop named after the flag
     - 34 s
     - open, registers left without partner
   * - Names
     - as above, reference registers split into single bits under the
       netlist's instance names
     - 18 s
     - open, registers left without partner
   * - Names
     - as above, with one sweep over the compare points
     - 2 s
     - open, registers left without partner
   * - Names
     - spare flops declared unread
     - under 6 s
     - refused by the checker (see below)
   * - Names
     - registers free, named as above, no hints, 900 s
     - 631 s
     - open
   * - Budget
     - as the last, 1,800 s
     - 1,166 s
     - open
   * - Budget
     - as the last, search limited to registers that moved
     - 36 s
     - open, the limit applies to retimed registers only
   * - Control
     - release 2.0's final netlist against release 2.0's RTL, free registers,
       names, no hints, 900 s
     - 639 s
     - open
   * - Chain
     - patched RTL against the fresh synthesis, its own build steps as hints
     - 27 s
     - proved
   * - Chain
     - fresh synthesis against the final netlist, names, no hints
     - 118 s
     - proved
   * - Chain
     - the same on release 2.0's final netlist (bad input)
     - 15 s
     - different, at the four changed registers
   * - Units
     - one unit at a time
     - not run
     - not run

Paired registers did not serve. The checker pairs them by behaviour there and
left 27,178 register bits without partner, and the registers that synthesis
removed from the RTL (82 bits that nothing reads) and the spare flops have no
partner in any case. Declaring the spare flops unread needs a reset on every
register of the netlist (13,784 of 13,922 have none), or else a reference
without word-level cells. With free registers the names paired 13,870 registers
within 4 s, but the search for an inductive relation still ran out of time.
The control row shows that this is so for release 2.0's own final netlist as
well, so the obstacle is the step from the RTL to gates without a guide, and
not the ECO. The checker's list of what stays open after that step (31,567
of 56,636 goals proved) holds 697 register words spread over every unit, not
the changed cones in particular.

Weaknesses and what was not checked
-----------------------------------

- The first job is guided by build steps, those of the fresh synthesis, which
  lead to the netlist that it proves. The guide is only a guide, since the
  checker proves every step it takes, but the proof of the ECO's netlist is
  hint-free only in its second half.
- Where the RTL leaves a value open (three reads past the end of the fetch
  tables), the first job lets the netlist take any value, as the project's
  other runs do. The second job compares two netlists and needs no such
  allowance.
- The spare flops are free registers without partner. Nothing reads them
  while scan enable is low, and the verdict names no assumption about them.
- The flag's spare flop is renamed in the checker's copy only. A name guides
  the pairing and proves nothing, and the second job closes without it.
- The control rule is a best-effort guard, and clock crossings are not
  checked, as in the project's other runs. Scan mode is not compared.
- The unit-by-unit route was not run. The checker has no setting to compare
  one instance, and the final netlist is flat, built with optimisation across
  unit borders, so no per-unit netlist of the ECO exists to compare against.
