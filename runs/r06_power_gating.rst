Run 06: clock gating, spare cells and a timed scan enable
=========================================================

Run 06 is the first layout of release 2.0: release 1.1's function, folded
into ``rtl/`` and ``tb/``, with clock gates where release 1.1's power went,
45 groups of spare cells and ``scan_en`` timed in the shift mode. It is a
full build from synthesis to GDS with the flow of this commit, and the
sign-off figures below are from its whole sign-off run.

Where the power went
--------------------

The power table of release 1.1 (``runs/power/r05_release_1.1.rst``, made by
``scripts/power_table.py`` from the sign-off's instance table of the
``workload`` run at TT) gives 64.70 mW, of which:

- 21.34 mW in the SRAMs' own Liberty power, about 2.6 mW a macro, whatever
  the macro's share of accesses. The kit's views charge the clock pin on
  every edge. A further 14.50 mW is the specification's fixed per-macro
  figure, which no gate changes.
- 16.10 mW in registers, of which 10,330 of 13,829 never changed their
  output in the run: the lanes' 5,374 quiet flops (8.8 mW with the lanes'
  other registers), the sequencer's 1,183, the search's 786, the report's
  680, the ingest's 613 and the expansion's 356.
- 6.42 mW in the clock tree, which drove every one of those flops.

The gates
---------

Every SRAM's clock pin now comes through a gate opened by its request, and
each read capture through a gate opened by ``read_pending``. Register groups
that hold a value for many cycles have gates on the free clock, and the SINR
unit, the search, the report and the ingest have unit gates for their idle
phases (specification, Clocks, gating and reset). Synthesis gives 48 ICG
cells, against 5 in release 1.1, and 67,859 cells.

The tree stage takes each SRAM gate's clock input off the tree, not the
macro pin, and feeds it from an early tree point, aimed 40 ps ahead of the
mean register arrival at the macro pin through the gate:

::

    clock tree: mean register arrival 242.5 ps at SS, SRAM target 202.5 ps
    clock tree: u_bd.g_bd.u_macro/clk from clk by BUFx8_ASAP7_75t_L at 243.0 ps, -0.5 ps ahead
    clock tree: u_ld2.g_ld.u_macro/clk from clk by BUFx6f_ASAP7_75t_L at 210.6 ps, 31.8 ps ahead
    clock tree: u_pc0.g_pc.u_macro/clk from clk by BUFx6f_ASAP7_75t_L at 225.8 ps, 16.7 ps ahead

By the tree stage's own estimate the aim is missed the other way: every
SRAM is fed from the root net itself, and the buffer, the wire to the
macro's pin face and the gate (estimated at 85 ps) bring the pins to
between 0.5 ps late and 31.8 ps early. On the routed layout the clock check
reads it differently. The mean register insertion is 338.5 ps at SS, 96 ps
above the 242.5 ps that the tree stage measured for its target, and the
SRAM pins lead that mean by 109.7 to 137.7 ps at SS (88 to 111 ps at TT, 77
to 97 ps at FF):

::

    func SS: registers 13874 of 13874 measured, SRAMs 8 of 8, insertion 313.2 to 357.9 ps
      (mean 338.5), skew 44.7 ps, SRAM lead 109.7 to 137.7 ps on the mean

No hold buffer was needed at an SRAM input, and setup into the SRAMs is met
within the block's worst slack of +42.2 ps, but the pins are far earlier
than the intended 40 ps. The tree stage's own latency report, taken later
in the same stage, already shows registers up to 371 ps, so its measure of
the mean for the target does not follow the gated branches; why was not
found. Reading the target from the same report as the check, or a larger
gate cell with the tap on a later tree net, would be the next step.

Scan enable
-----------

The shift constraints time ``scan_en`` from its port. After the tree, the
shift mode missed hold at FF by 21 ps, on the scan enable and the scan hops,
which the functional repair never sees. The shift session repaired it with
9 buffers (its log: ``hold_ff -20.95`` before, ``9.40`` after). After the
routed ECO, shift hold stood at +10.6 ps at FF and needed nothing.

Spare cells
-----------

45 groups of 11 cells (495, 0.72% of the cells) lie on a grid of about 25
um, 9 of the 54 grid points over macros left out. The 45 spare flops are
ordinary chain members: the chains hold 13,874 flops, 1,734 to 1,735 each,
and the scan shift check of the final netlist passes. The picture marks the
clock gates in red and the spare groups in blue
(``runs/r06_gates_spares.png``, ``make gates-picture``).

Results
-------

From the whole sign-off run of this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 05)
     - Run 06
   * - Power, ``workload`` at TT (mW)
     - 64.70
     - 33.19
   * - Sequential + clock tree (mW)
     - 22.57 (16.14 + 6.43)
     - 8.89 (6.41 + 2.48)
   * - SRAMs, with the fixed figures (mW)
     - 36.87
     - 19.10
   * - Combinational, leakage (mW)
     - 5.26, 1.18
     - 5.20, 1.18
   * - Setup WNS, func at SS (ps)
     - +25.5
     - +42.2
   * - Hold WNS at SS, FF (ps, both modes)
     - +29.4, +10.4
     - +29.0, +9.0
   * - Clock insertion at SS (ps), sign-off latency and skew
     - 222, 32.8
     - 317, 41.2
   * - Register insertion at SS (ps), clock check, min to max
     - 221.3 to 260.4
     - 313.2 to 357.9
   * - Static IR drop
     - 1.19%
     - 0.48%
   * - Placed cells, cell area (um2)
     - 73,577, 11,452
     - 73,964, 11,469
   * - Wire length (mm)
     - 598.1
     - 637.1
   * - Hold buffers (flow count)
     - 1,557 (run 04)
     - 1,183
   * - Timed endpoints
     - 57,204
     - 71,302

The power table of this run is ``runs/power/r06.rst``. The SRAMs' own power
fell from 21.34 to 3.57 mW, the registers from 16.10 to 6.37 mW and the
clock tree from 6.42 to 2.43 mW. The insertion delay grew by the gates'
delay, and the timed endpoints by the shift mode's scan enable pins.

The first sign-off run gave 29 checks passed and failed only ``record``,
whose figures moved with the change (power, wire length, timed endpoints,
the exception count and the new power goal). A second whole run on the
same layout with ``--record`` gave the same figures and wrote
``runs/signoff.csv``::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 149 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crombec_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project checks passed on the same layout::

    CHECK latency PASS 64327 cycles at 3 lanes, bound 70000
    CHECK reset_x PASS 17 of 17 runs
    CHECK clock PASS skew at most 44.7 ps, clock slew at most 199.8 ps
    CHECK views PASS
    CHECK vt_mix PASS 8.8% SLVT, limit 35%
    CHECK scan_shift PASS 8 chains of 1734 to 1735 flops
    compare_abstracts: outline 222.696 x 159.3 um, 231 pins, 249 pin shapes, 0 differences

The clock check's slew of 199.8 ps is at the input of ``u_ld3``'s SRAM tap
buffer, on the root net, which the check reads along with every other
clock pin; the sign-off's clock slew at register and macro clock pins is
43.7 ps.

Not checked or weak
-------------------

- The SRAM clock pins lead the registers by 110 to 138 ps at SS on the
  routed layout, against the intended 40 ps. The tree stage's mean register
  arrival, on which it aims, is 96 ps below the routed mean, for a reason
  not found.
- Four unit gates (SINR unit, search, report, ingest) decode their enables
  in the same cycle, and the SRAM gates take the request from the request
  logic. Their setup is met in this run, but with less room than a
  registered enable would give.
- Branch coverage is 90.2% and the mutant score 86.7%, both close to their
  bars of 90% and 85%.
