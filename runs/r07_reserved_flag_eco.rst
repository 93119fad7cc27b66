Run 07: the reserved-beat flag and the bit 35 window as a metal-only ECO
========================================================================

Run 07 is release 2.1: header bit 37 (a reserved-type beat since the
previous report) and the fix of the bit 35 window, made as a metal-only ECO
on release 2.0's routed layout as make rebuilds it. No cell is added,
removed, moved or resized, the fill stays, and only spare cells and
existing cells are rewired. The RTL and bench changes are ``eco/rtl.patch``
and ``eco/tb.patch``; ``eco/eco.mk`` holds the stages. The sign-off figures
below are from the whole sign-off run of ``signoff/crombec_csi_2.1.toml``,
which gave SIGNOFF PASS (30 passed).

The bit 35 window on release 2.0
--------------------------------

The directed case ``bit35_window`` was written first. It ends a bad
configuration packet 1 to 6 beats after a clean occasion's 512th beat, with
beats back to back. Release 2.1's bench on release 2.0's RTL (the patched
bench with ``rtl/`` copied over the patched RTL in ``build/eco/src``, then
``signoff run signoff/crombec_csi_2.1.toml --only bench``) fails it, as the
plan's review said it would (row M1)::

    fail run/test=config_errors,bit35_window: BENCH FAIL: report beat 6 is
      0000000800280002 tlast 0, expected 0000000000280002 tlast 0
      (test bit35_window, edge 38188)

The report of the occasion before the packet carries bit 35, which belongs
to the next report by stream order. The same run fails ``backpressure``,
``reserved_beats``, ``reserved_stall`` and ``reserved_idle`` on bit 37,
which release 2.0 never sets, and passes the other ten items. On the
patched RTL all fifteen bench items pass.

Spare mapping
-------------

``scripts/spare_map.py`` takes the changed registers' next-state functions
from a fresh synthesis of the patched RTL, finds nets of release 2.0's
final netlist that carry the needed signals (equal values on 4,096 random
patterns), and maps what is left onto the spare types alone with ABC
(``map`` on a library of INV, NAND2, NOR2, XOR2, AOI22 and OAI22, with an
AOI22 or OAI22 also serving as the 21 form or as a NOR2 or NAND2). Where a
gate of the old cone can serve with one or two inputs moved, that is
tried too. Each choice is kept only if ABC's ``cec`` proves the whole cone
of the register's D pin in the patched netlist equal to the fresh
synthesis's, down to registers and ports; 16 cheaper choices whose random
values agreed were disproved that way and dropped. A pin move whose old net
would lose wiring above M5 is refused::

    spare_map: u_sequencer.reserved_seen$_DFF_P_: cone, 6 spare gates, taps _04754_ _06753_ net6541
      spare_1_5_flop_scan u_ingest._0239_ u_ingest._0823_; cone proved (13 inputs, 28 gates)
    spare_map: u_sequencer.report_header\[37\]$_DFFE_PP_: cone, 1 spare gates, taps _00100_ net6541
      net6542 spare_1_5_flop_scan; cone proved (7 inputs, 13 gates)
    spare_map: u_sequencer.report_header\[35\]$_DFFE_PP_: rewire u_sequencer._4058_, 0 spare gates,
      taps net4635 net4637; cone proved (7 inputs, 11 gates)
    spare_map: u_ingest.config_error$_DFF_P_: cone, 13 spare gates, taps _03492_ _04793_ _06753_ ...;
      cone proved (21 inputs, 47 gates)
    spare_map: refused u_ingest._2036_/B1 on _08227_: eco_route: trimming _08227_ would change wiring on M6
    spare_map: refused u_sequencer._4058_/A2 on _04793_: eco_route: trimming _04793_ would change wiring on M6
    spare_map: flop spare_1_5_flop (spare_1_5) takes u_sequencer.reserved_seen$_DFF_P_; 20 spare gates
      used, 384 gates and 44 flops left

The flag takes the spare flop of group 1_5, the one nearest
``report_header[37]``; only its D leaves its tie, and its clock, scan enable,
scan input and chain position stay. ``report_header[35]`` keeps its OAI22
with two inputs moved to existing nets of the sampling event. The clear of
``config_error`` needed its whole cone on spares (13 gates): the one-pin
rewire of the old AO32 that would serve moves a pin off ``_08227_``, whose
wiring runs on M6, and was refused. The table of spares used and left is
``runs/r07_spares.rst``; in short:

.. list-table::
   :header-rows: 1

   * - Cone
     - Spare cells
     - Groups
   * - ``reserved_seen`` (the flag)
     - flop, 2 INV, NAND2, NOR2, AOI22 as AOI21; NOR2
     - 1_5; 0_5
   * - ``report_header[37]``
     - OAI22
     - 1_5
   * - ``report_header[35]``
     - none (two inputs of ``u_sequencer._4058_`` moved)
     -
   * - ``config_error``
     - 4 INV, 3 NAND2, 4 NOR2, AOI22, OAI22
     - 0_4, 0_5, 2_4, 2_5, 3_4

Left for later ECOs: 44 flops, 84 inverters, 45 buffers, 41 NAND2, 39 NOR2,
43 AOI22, 43 OAI22 and 45 XOR2 (``runs/r07_spares.rst``, written by the mapping step).

Routed branches
---------------

``scripts/eco_route.py`` moves the pins on release 2.0's final DEF and
trims the wiring that served only a moved pin (twelve nets: eight spare tie
nets and four old D or input nets, all below M5). It then writes a scratch
design in which every net within 10 um of the branches is a special net,
and every tapped net keeps its old wires as special wiring of its own, and
the router connects each new pin to the nearest pin that its net already
had, on M1 to M5 (``flow/eco_branches.tcl``). The branches are spliced into
the layout as text, and the router's check of the whole layout follows
(``flow/eco_load.tcl``). Nothing else is routed, so every other wire,
those of the tapped nets included, stays as it was.

The first round left three end-of-line markers on M2, where a branch of
``u_ingest._0675_`` ended 36 nm from a wire end of ``u_ingest._0678_``: the
router does not apply the end-of-line rule against special wiring. The
second round kept the branches out of the markers of the first and was
clean::

    progress: 18:50 eco  wns_ss 31.75 tns_ss 0.0 hold_ff 10.60 hold_ss 27.19 overflow 0 drc 3
    progress: 18:51 eco  wns_ss 31.75 tns_ss 0.0 hold_ff 10.60 hold_ss 27.19 overflow 0 drc 0
    eco_route: new wire M1 6.4 um, M2 287.0 um, M3 306.8 um, M4 394.9 um, M5 70.4 um;
      new vias VIA12 96, VIA23 255, VIA34 182, VIA45 56

43 nets got a branch, 1,065 um of new wire in all, none above M5. The
picture shows the branches alone over the placed cells (``make
eco-picture``):

.. image:: r07_eco_branches.png

The router's timer on the ECO's extracted layout gives the same worst
figures as release 2.0's final database; the worst paths through the new
nets have 75.7 ps of setup slack at SS and 29.1 ps of hold slack at FF, so
no hold repair was needed.

Frozen comparison
-----------------

``make eco-frozen`` runs the sign-off's frozen check right after the ECO
route, against release 2.0's final layout::

    PASS  frozen       14 of 14 items passed, 120 s

It keeps the base layers (the same cells in the same places, fill
included), the clock tree, the pins, the pin order, the outline and the
ports, and holds M6 to M9 with V5 to V8. The whole run gives cells_added,
cells_removed, cells_resized and cells_moved 0, and nets_rerouted 55 (the 43
branch nets and the 12 trimmed ones).

Before and after
----------------

Both columns are whole sign-off runs: release 2.0 from run 06's layout as
make rebuilds it, release 2.1 from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup WNS at SS, functional
     - +42.2 ps
     - +42.2 ps
   * - hold WNS at FF, both modes
     - +8.96 ps
     - +8.96 ps
   * - hold WNS at SS, both modes
     - +28.98 ps
     - +28.99 ps
   * - power at TT, ``workload``
     - 33.188 mW
     - 33.188 mW
   * - sequential plus clock-tree power
     - 8.892 mW
     - 8.892 mW
   * - static IR drop
     - 0.481%
     - 0.481%
   * - placed cells
     - 73,964
     - 73,964
   * - registers
     - 13,829
     - 13,830 (the spare flop now counts)
   * - wire length
     - 637,125 um
     - 638,185 um
   * - vias
     - 828,528
     - 829,061
   * - nets rerouted
     - n/a
     - 55
   * - clock skew at SS
     - 41.2 ps
     - 41.2 ps
   * - line and branch coverage
     - 94.7%, 90.2%
     - 94.8%, 90.2%
   * - mutants caught
     - 86.7%
     - 90.0%

The project checks of ``make eco-signoff`` ran on the ECO layout too and passed: the
scan shift through every chain of the final netlist, reset from random
starts, the clock check, the view check, the Vt mix, the latency, the power
table and the abstract, which equals release 2.0's.

The SRAM clock lead of release 2.0
----------------------------------

Release 2.0's SRAM clock pins lead the registers by 110 to 138 ps at SS,
against the intended 40 ps. Reading release 2.0's tree-stage databases
again (no layout change) gives the cause: the tree stage measures the mean
register arrival before it connects the SRAM taps, and the taps then hang
on the clock port's own net. Their wire slows the root buffer and, behind
it, every register, and the mean is never measured again.

On copies of release 2.0's databases, with the mean taken over the same
13,874 registers as the tree stage takes it (SS, middle of early and late
arrival):

.. list-table::
   :header-rows: 1

   * - State
     - Parasitics
     - Mean register arrival
   * - tree stage, before the taps
     - placement estimate
     - 242.5 ps
   * - the same with the eight taps connected
     - placement estimate
     - 330.6 ps
   * - taps taken off again
     - placement estimate
     - 242.5 ps
   * - final database
     - final SPEF
     - 314.2 ps (338.7 late)

With the taps the port net carries 48.7 fF of wire behind the constraints'
driving cell, and the root buffer's input arrives at 95.8 ps with 217 ps of
slew, against 21.7 ps and 46 ps without them. Of the 96 ps between the
tree stage's 242.5 ps and the sign-off clock check's 338.5 ps, the taps
account for 88.1 ps, the late against the middle arrival (the 5% derate and
the pin capacitance spread) for 25.3 ps, and the extraction against the
placement estimate for -17.1 ps. Gated registers are in the mean (their
arrival is 5.4 ps above the free ones'), the clock was already propagated
when the mean was taken, and the clock wire layer setting changes nothing.
The taps landed on the port net because the target (202.5 ps through an
85 ps gate) left only the port net and the root buffer's output in the
candidate window, and each tap makes the tree later still.

The fix for a later respin of the tree stage: take the port net out of the
tap candidates, measure the mean again after the taps are connected until
it stops moving, compare like with like (late with late, as the clock check
does), and build the candidate window from measured gate and buffer delays.
Tried on a scratch copy with the placement estimate, the first three steps
gave a lead of 49 to 79 ps late against late at SS (40 to 63 ps at FF);
landing at 40 ps needs a finer delay step than one tree level, which is
untried. Release 2.1 keeps release 2.0's tree, as a metal-only ECO must.

What failed or was not checked
------------------------------

- The project's equivalence run of the final netlist against the patched
  RTL (``make eco-equiv``) ended open at its 900 s budget in five trials:
  with the fresh synthesis's build steps as hints, with release 2.0's, with
  the fresh ones and the flag's spare flop given the RTL register's name in
  the checker's copy, with both sets, which the checker refuses as a guide
  since both name the same middle netlists, and with both sets under
  distinct names (``tools/README.rst``). It
  stands in ``signoff/pending``. What stands instead: the sign-off's
  ``equiv`` proves the final netlist against release 2.0's synthesized
  netlist with the netlist patch (6 of 6 items), the sign-off's ``rtl``
  compares it with the patched RTL (1,032 of 42,511 points on random
  cycles, the lanes' partial products, as in release 2.0), and each changed
  cone is proved by ``cec`` in the mapping step.
- The config_error cone uses 13 spare gates where a rewire of one pin would
  have served, because that pin's net runs on M6.
- The router's check reports one loop on a tapped net, where a branch ends
  on a pin that the old wiring also reaches; it is not counted as a
  violation and the sign-off's routing check passes.
- The branch-round feedback keeps a branch out of the markers of an earlier
  round; a marker that involves no branch stops the stage.
