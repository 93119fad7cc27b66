Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through
later. Each row is a failing case that was shown step by step, with the fix
that the specification now carries and the test or run that covers it. Rows
N1 to N3 were found while the arithmetic and the schedule were fixed in the
specification, and were reviewed the same way. Every test and run named in
the last column passes on the frozen RTL and the routed block of run 04.
For DR12 that run needed 7 hold buffers at SRAM inputs, and 1,557 in all.
Rows E1 to E3 are the cases worked through for release 1.1, the saturation
flag added as an ECO on release 1.0's routed database. Their tests and runs
pass on the patched RTL and the layout of run 05. Rows P1 to P5 are the
cases worked through for release 2.0, the power recovery respin, and their
tests and runs are those of run 06. Rows M1 to M7 are the cases worked
through for release 2.1, the reserved-beat flag and the bit 35 window made
as a metal-only ECO on release 2.0's layout, and their tests and runs are
those of run 07. Rows S1 to S5 are the cases worked through for release
3.0, the 1228.8 MHz speed grade of release 2.1, and their tests and runs are
those of the placed trial netlist (runs 08 to 10) and, for S3 and S4, of
the routed layout of run 13. Rows C1 to C4 are the cases worked through for
the closure plan of release 3.0 (the SRAM lead from the tree, the port
views, one layout signed off at both clocks), and rows C5 to C8 were found
by the runs of that closure (runs 12 and 13) and are given the same way.
Rows D1 to D4 are the cases worked through for release 4.0's plan, the
compact derivative at 983.04 MHz, and rows D5 to D7 were found by its runs
(run 14). Rows G1 to G4 are the cases worked through for release 4.1's
plan, the derivative signed off at 1228.8 MHz on its own layout with the
models' hold side checked, and the rows after them were found by its runs
(run 15). Rows H1 and H2 were found in release 4.1 and are fixed in release
4.2, which lays out both parts again from the mended RTL (runs 16 and 17).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - In phase D the solver is idle and its clock gated off. With the
       reciprocal inside the solver, every rank-2 SINR used an unclocked
       reciprocal.
     - high
     - The reciprocal is its own unit with its own gate, enabled while the
       solver or the SINR unit is active.
     - bench ``workload``, rank-2 codes against the model
   * - DR2
     - SINR was not absolute. Equal-power co-users with one beam and with
       eight beams differed by 9 dB, and two subbands whose covariances
       differ by 2\ :sup:`4` gave Gram values 16 times apart.
     - high
     - Every precoder is scaled to unit power in the expansion (a further
       1/sqrt(2) per layer at rank 2). The block exponent is stored with
       D\ :sup:`-1` and applied to the Gram entries.
     - model unit tests (equal power, scaled covariance); bench against the
       model
   * - DR3
     - A packet for occasion N+1 accepted during N's phase A rewrote N's
       counts, beams and noise.
     - high
     - Occasion parameters live in the bank image. Packets write the shadow
       bank only, and a header swaps only a pending bank.
     - bench ``config_during``
   * - DR4
     - With the sequencer and ingest sharing the descriptor port,
       configuration during phase D moved the latency.
     - medium
     - The sequencer owns the port. Words wait in a write buffer that drains
       in free cycles, and ``s_axis_tready`` falls one cycle before it
       fills.
     - bench ``config_during``, latency equal to the model's
   * - DR5
     - Two swapped beats hung the occasion or let processing read words the
       occasion had not written. A duplicated header swapped back to a stale
       bank.
     - high
     - Each beat is written at its own address and counted. An occasion ends
       at 512 beats or an early header, and any order error gives a
       header-only report.
     - bench ``order_errors``
   * - DR6
     - A synchronous reset could not reach gated flops whose enable register
       started at 0, which left random control state (phantom matrices in
       the solver).
     - high
     - Reset forces every clock gate on. The minimum reset length (8 cycles)
       covers the reset register, the enable registers and the deepest
       unreset pipeline.
     - bench ``reset_min``; gate-level runs from random starts
   * - DR7
     - At zero noise with three co-users the last pivot is 0, and with no
       co-users all are. 1 + m11 wrapped at 2\ :sup:`35` - 1, and SINR at or
       below zero has no logarithm.
     - medium
     - Pivots are floored at one LSB and flagged, 1 + m saturates, and such
       SINR takes the end code.
     - bench ``noise_zero``, ``saturation``
   * - DR8
     - Reset in the cycle that completes a beat took the beat into logic
       being reset. Reset in mid-report dropped ``m_axis_tvalid`` with no
       ``tlast``.
     - medium
     - The interface document states both outcomes and that the UCI
       multiplexer must share the reset.
     - bench ``reset_traffic``
   * - DR9
     - A lone rank-1 candidate exposes the lane's result latency and takes
       48 to 50 cycles, which costs up to 1,536 cycles at three lanes.
     - medium
     - Rank-1 candidates go in pairs, as two columns of one 92-cycle pass.
     - bench ``workload`` latency against the model
   * - DR10
     - At four lanes phase D could start while the solver still factored
       the last round, and read ``u_ld`` rows of subbands 14 and 15 before
       they were written.
     - medium
     - Phase D starts after the solver's last write. The drain is a row of
       the schedule.
     - bench ``workload``, codes and latency against the model
   * - DR11
     - The macro rows did not fit: 185 of 201 um, leaving 16 um for five pin
       faces and the east units. ``u_ld2`` and ``u_ld3`` faced away from
       both users.
     - high
     - The LDL banks stand back to back above and below ``u_bd`` in one
       33.4 um column. The ingest strip is 10 um, leaving an east bay of
       about 55 um.
     - floorplan check in CI; placement record
   * - DR12
     - The hold-buffer budget was too small: at FF the 909 SRAM inputs need
       36 to 46 ps each, 2,700 to 4,550 buffers.
     - medium
     - The SRAM clock pins are tapped about 40 ps ahead of the register
       leaves, and 4,500 buffers are budgeted until the first tree.
     - first clock-tree record
   * - DR13
     - Five and six lanes were said to shorten phase A alone. Phases B and C
       then become solver-bound, so they are slower than four.
     - low
     - Corrected. ``LANES`` is chosen between 3 and 4.
     - model latency tests; trial synthesis record
   * - R1
     - A report stall of 10,000 cycles at four lanes spans two searches of
       4,616 cycles. With no storage for them the results of hypotheses 1
       and 2 were overwritten before they were sent.
     - high
     - The sequencer waits at a hypothesis boundary until the report has
       taken the previous results. Report back-pressure is the only
       exception to the fixed schedule.
     - bench ``stall``
   * - R2
     - A short packet after a complete one left the pending mark set, so
       the next header swapped in 20 words of the short packet and 44 of
       the complete one.
     - high
     - The first beat of every packet clears the mark, and only a complete
       packet sets it.
     - bench ``config_errors``
   * - R3
     - Channel beats outside an occasion (after a reset, or a 513th beat)
       were either counted into an error report for an occasion never
       opened, or ignored.
     - medium
     - Only a header opens an occasion. Beats with no open occasion are
       accepted and discarded, uncounted and unreported.
     - bench ``order_errors``, ``reset_traffic``
   * - N1
     - The block exponent comes from the diagonal, but in the plan's 30
       covariance cycles the off-diagonal entries were narrowed before the
       last diagonal entry was known.
     - medium
     - Diagonal entries are summed first and kept at full width, and four
       idle cycles precede the off-diagonal ones (134 cycles a round with
       three co-users). Phases B and C at three lanes take 6,240 cycles
       instead of 6,048.
     - bench ``workload`` at 3 and 4 lanes
   * - N2
     - At three lanes a round has three matrices, and a solver working in
       pairs needs 160 cycles for them, not the plan's 126.
     - medium
     - The solver takes one matrix every 40 cycles as a continuous stream,
       with up to 100 cycles per matrix in flight.
     - bench ``workload`` at 3 lanes
   * - N3
     - The requirements estimate about 50,000 placed cells, which is low:
       at three lanes the block needs about 77,600 (73,200 without taps).
       The locked cells entry of 100,000 is a ceiling at twice the estimate,
       not a planned size.
     - low
     - The specification's Size section derives the planned size from the
       cells of each unit and of each kind that the back end adds. Nothing
       is padded or cut.
     - run 04, ``make unit-map``
   * - E1
     - One model and one set of expected reports cannot serve both
       releases. Cases regenerated for release 1.1 set bit 22 where release
       1.0 sends zero, so release 1.0's bench would fail on them, and kept as
       they were, release 1.1's bench would fail on every flagged block.
     - high
     - The model takes the release as a switch. Each case folder holds
       ``expected.hex`` for release 1.0, unchanged, and ``expected_1.1.hex``
       beside it, and the bench patch of release 1.1 reads the second.
     - ``python3 -m model.make_cases --check`` (both sets, and that they
       differ only in bit 22); the sign-off bench of each release
   * - E2
     - A test that passes a wrong flag. Only two earlier cases saturate a
       factor, both through L, and none reaches a saturating L^-1 or a
       subdiagonal L of exactly -32768. A flag without the L^-1 check, or
       without the check of any one subdiagonal part, passes all of them.
     - high
     - The directed case ``saturation_flag``, with each kind of saturation,
       the negation at each of the six subdiagonal parts, both flag orders,
       a flagged subband on each lane and a flag that must clear in the next
       occasion, each confirmed by the model. The bench fails a case that
       has no flagged or no clean block header.
     - bench ``saturation`` of release 1.1; the sign-off's three planted
       faults; hand mutants of the flag logic (4 of 5 caught, the fifth is
       unreachable, run 05)
   * - E3
     - Equivalence after a functional change. The sign-off proves the ECO's
       netlist against a synthesized netlist. A fresh synthesis of the
       patched RTL rebuilds the multipliers of every unit, the lanes
       included, although the change stays in the solver and the report,
       and the proof leaves 145 of their registers undecided.
     - high
     - The change stays out of the lanes, the SINR unit, the search and the
       ``u_ld`` word layout. The reference is release 1.0's synthesized
       netlist with the ECO's netlist patch, and the project's equivalence
       run proves the final netlist against the patched RTL.
     - sign-off ``equiv`` and ``rtl`` of release 1.1; ``make eco-equiv``
       at commit 1c3ae12; run 05 trial
   * - P1
     - A gated port stage. With the ingest or the report behind a unit gate,
       a beat offered after an idle stretch arrives while the gate is still
       closed and is lost, and ``s_axis_tready`` keeps its value through
       reset because no edge reaches its register.
     - high
     - The port stages stay on the free clock: ``s_axis_tready``, the
       ingest's skid and beat registers, and the report's output, skid and
       done registers. Only the buffers and state behind them are gated, and
       each unit gate opens on reset.
     - bench ``backpressure``, ``order_errors``, ``reset_traffic`` and
       ``reset_min`` on the RTL and both netlists (sign-off ``bench`` and
       ``gatesim``); ``make check-reset-x``
   * - P2
     - A spare flop with tied inputs. Tied as a whole, its scan input cuts
       the chain that runs through it; left off the tree, it fails the
       clock check and the scan check.
     - medium
     - Only the spare flop's D is tied. Its clock pin is on ``clk``, so it is
       a sink of the tree, its scan enable is ``scan_en``, and the stitching
       takes it like any other flop.
     - ``make check-scan-final`` (shift through the final netlist);
       ``make check-clock``; sign-off ``clocks`` and ``structure``
   * - P3
     - The early SRAM tap against the SRAM gates. The tree stage rewired
       each macro's clock pin to a buffer of its own ahead of every gate,
       which would bypass a gate in the SRAM wrapper, or, tapping ahead of
       the gate, leave the pin late by the gate's delay and lose the hold
       margin at the SRAM inputs.
     - high
     - The tree stage takes the gate's clock input off the tree, not the
       macro pin, and feeds it from a tree point chosen for the arrival at
       the macro pin through the gate.
     - sign-off ``equiv`` and ``rtl`` (a bypassed gate changes the macro's
       enable); the tree stage's log of each macro pin's lead; hold buffers
       at SRAM inputs (run 06)
   * - P4
     - Release 1.1's patches folded into ``rtl/`` and ``tb/`` and still
       applied by make. ``patch`` fails on the second application, and
       both CI and ``make signoff`` stop.
     - high
     - The patches, their design description, their configuration and
       their make rules are removed with the fold. The ECO stage and the
       netlist patch script stay for the next ECO, and the saturation faults
       now patch ``rtl/`` in the main configuration.
     - CI at the fold; sign-off ``lock`` and ``faults``
   * - P5
     - The newly timed ``scan_en``. Shift mode now times ``scan_en`` into
       every scan enable and clock-gate test enable, and the flow's repair
       reads only the functional constraints, which hold ``scan_en`` low,
       so its hold paths at FF reach sign-off unrepaired.
     - high
     - Shift mode's hold is repaired in a session of its own with the
       shift constraints after the tree and after the routed ECO.
     - sign-off ``slack`` in shift mode at SS and FF; the tree and ECO
       stages' shift logs (run 06)
   * - M1
     - The bit 35 window. For a clean occasion the sequencer sampled bit 35
       again, and cleared the error flag, at ``header_pending &&
       parameters_valid``, three cycles after ``occasion_end``. A bad
       configuration packet ending in those cycles went into the earlier
       report and was missing from the next, against the interface and the
       model, which count by stream order. A reserved-beat flag cleared at
       the same event would have the same window.
     - high
     - Both bits are sampled and cleared only at ``occasion_end`` with the
       sequencer idle. The directed case was written first and fails on
       release 2.0's RTL.
     - bench ``bit35_window`` (fails on release 2.0, passes on 2.1); the
       planted fault ``bit35_old_event``
   * - M2
     - The backpressure run slips reserved beats into the stream that the
       model never sees, so with bit 37 nearly every report of that run
       differs from the expected files on correct RTL.
     - high
     - The bench counts its slipped beats per report by stream order, from
       the ending beat of each occasion that the generator writes
       (``ends.hex``), and expects bit 37 where the count is not zero.
     - bench ``backpressure`` of release 2.1, on the RTL and in the
       gate-level runs
   * - M3
     - A reroute of every net that gains a pin deletes the wiring that some
       tapped nets and spare scan-out nets carry on M6 and M7, and the frozen
       layers fail.
     - high
     - Only the new branches are routed, on M1 to M5, in a scratch design in
       which every nearby net is fixed, and are spliced into the layout; no
       other wire moves. A pin move whose trimmed wiring would lie above M5
       is refused by the netlist step (two moves were refused in run 07).
     - sign-off ``frozen`` of release 2.1 (base layers, clock tree, M6 to
       M9 and their vias), run straight after the ECO route
       (``make eco-frozen``)
   * - M4
     - Mapping the header bits onto new spare flops leaves
       ``report_header[37]`` and ``header_beat[37]`` with their old next
       state under their RTL names, and equivalence fails on them.
     - high
     - Only the flag is a new register. The D of ``report_header[37]`` is
       rewired; the report stage and the output path stay.
     - sign-off ``equiv`` and ``rtl`` of release 2.1; the per-cone proofs of
       the netlist step
   * - M5
     - A new register on its RTL clock joined to a neighbour's leaf moves a
       sink of the tree, and a flag on the ingest's gated clock would miss
       its clear when the ingest is idle after a 512th beat.
     - medium
     - The flag is on the free-running clock in the RTL, and the ECO
       connects only the spare flop's D and a new load on its output.
     - sign-off ``frozen`` (clock tree); bench ``reserved_idle``
   * - M6
     - Copying the fresh synthesis's cells (OA21, AO32, AND5 and others in
       bit 35's cone), adding cells, clearing fill and inserting hold
       buffers each fail cells added, base layers or the clock tree.
     - medium
     - A mapping step onto the spare types only, with existing gates
       rewired where that serves, each cone proved by ABC's ``cec``; a
       layout stage that only reconnects pins.
     - sign-off goals (cells added and moved zero) and ``frozen``
       base layers; ``build/eco/map/spare_map.log``
   * - M7
     - A flag that survives reset is caught by no listed test, since no run
       takes a reserved beat and then a reset before the flag is reported.
     - medium
     - A case with a reserved beat among an occasion's beats, a reset of
       minimum length and a clean occasion that must show bit 37 clear, and
       one with a reserved beat waiting in the skid buffer at reset.
     - bench ``reserved_reset``; the planted fault
       ``reserved_flag_survives_reset``
   * - S1
     - Four lanes were the way out if added stages overran the latency
       bound. Ten cycles added to each phase-D item give 64,327 + 10 x 576
       = 70,087 cycles at three lanes, and four lanes add about 12,000 cells
       inside the frozen outline, which was not budgeted.
     - medium
     - The bound is a budget charged stage by stage in the model before a
       stage is built (at most nine cycles in each phase-D item, less the
       other steps' share); a stage that would overrun is hidden in the
       schedule or replaced by a shorter cone; four lanes only as the last
       resort, with their utilization derived first.
     - the release 3.0 table of added cycles in ``model/schedule.py`` and
       the model test ``test_release_3_0_latency_within_the_bound``; bench
       ``workload`` latency against 70,000 (``make check-latency``)
   * - S2
     - The locked bench compares each occasion's latency exactly with the
       case files and applies a minimum reset of 8 edges with
       ``s_axis_tready`` expected by the fourth edge. Regenerated case files
       could carry changed reports unnoticed, and a stage without reset
       deepens the pipeline that the 8-edge reset must clear.
     - high
     - A release 3.0 model switch for the schedule alone; the expected
       report files stay byte-equal to release 2.1's; every added stage's
       valid bits are reset.
     - model test ``test_expected_reports_equal_release_2_1`` (digests of
       release 2.1's files); bench ``reset_min`` and ``reset_traffic``;
       ``make check-reset-x`` (16 random starts)
   * - S3
     - With ideal clocks, placement timing hides the SRAM clock pins'
       planned 40 ps lead and the SRAM gates' earlier clock. A solver write
       into ``u_ld0`` at -35 ps after placement becomes about -75 ps once
       the tree is built, after the RTL was meant to be final.
     - medium
     - For the placement stages only, the functional constraints give the
       SRAM clock pins 40 ps and the SRAM gates' clock pins 92 ps (40 ps
       plus the ICGx5 gate's 52 ps at SS, as the tree stage measures it;
       125 ps with release 2.0's gate) of negative ideal latency; a pin's
       latency overrides the propagated one, so it is never set once the
       tree stands.
     - placed timing of the SRAM write paths and gate enables (run 10:
       +79.6 ps into ``u_ld0``, +204.5 ps or more at the gates); routed,
       the tree gives the planned lead (run 13: 38.1 to 41.5 ps at SS) and
       the sign-off's slack check passes at both periods
   * - S4
     - Preparing the accumulator's operands a stage earlier removes nothing
       from the carry chain, the overflow detection or the write-back
       select, since the loop already starts at registers and the bounds
       are constants.
     - medium
     - The loop itself is shortened if it is long (prefix adder, overflow
       from the carries at bit 35, one-hot select, a tight placement group,
       SLVT within the limit); if it still misses, the speed grade is a
       listed miss at that loop.
     - placed slack of the accumulator endpoints (+19.5 ps in run 08,
       +37.2 ps in run 10, so the loop is unchanged); signed-off slack with
       the routed block
   * - S5
     - 1228.8 MHz gives 813.802 ps. A mode variable with the exact value
       reports ``period_ns`` 0.813802, which fails a goal of at most 0.8138
       on a correct clock.
     - low
     - The period is defined once, as 813.80 ps rounded down, in the
       functional constraints, and the goal is set from it.
     - the goal on ``period_ns`` in ``signoff/crombec_csi_1228.toml``,
       judged by the whole sign-off run of the routed block (not yet run at
       this period); the early sign-off of both configurations in CI
   * - C1
     - The constraints drive every input, ``clk`` included, with a BUFx4,
       which the sign-off and the clock check count and the timing model
       leaves out. The view check added the model's longest insertion to
       input setup arcs while the budget counts from the mean register
       arrival (18.5 ps on run 10), took for outputs a shortest insertion
       that is not a register's, and missed at ``s_axis_tuser[11]`` and
       ``s_axis_tvalid`` where the sign-off passes. An RTL change would
       have answered the check's own error.
     - high
     - The handed-off insertion is defined at the ``clk`` pin without a
       driving cell; the clock check measures it so and writes it to
       ``crombec_csi_clock.json``; the view check counts every budget from
       that mean register insertion and holds the model's clock tree paths
       to the file's within 2 ps; the models' clock tree paths carry the
       OCV derates like every other arc. No RTL change was needed.
     - ``make check-views`` at 813.80 and 1,017.25 ps; the view check seen
       failing on a model written with the driver left in
       (``tests/test_check_views.py``); port by port beside the sign-off
       (``make port-slack``, run record of run 13)
   * - C2
     - One tree level is coarser than 40 ps, run 07 landed 49 to 79 ps, and
       the macros spread 21 ps among themselves in run 10; a 25 to 55 ps
       window at SS alone has no margin, and the lead's cost is SRAM-input
       hold at FF.
     - medium
     - The trim stage resizes the eight taps on the routed database against
       extracted arrivals, with a buffer behind a tap as a delay cell, and
       takes back a round that measures worse; the clock check bounds the
       lead at 20 to 60 ps at SS for every macro and reports it at FF
       beside the SRAM-input hold and its buffers.
     - ``make check-clock`` on the release layout, seen failing on run 10's
       (117.7 to 138.9 ps); hold at FF in both sign-offs; the trim's scratch
       test at a 22 ps lead (run record of runs 12 and 13)
   * - C3
     - A tap on an inner tree net delays only that subtree (48.7 fF of tap
       wire delayed its net's registers by 88.1 ps in run 07), so the delay
       becomes skew, and the west taps share subtrees with the ingest's
       port registers; run 10's skew was 39.7 ps against 41.
     - medium
     - The SRAMs hang on one branch of their own off the root buffer's
       output; each pass of the tree stage reads the skew and the port
       registers' distance from the mean as well as the mean.
     - clock check skew at SS, TT and FF against 41 ps (run 13: 30.5 ps at
       SS); the sign-off's clocks check (port skew)
   * - C4
     - Both failing ports end at gate-enable registers. A decode behind the
       first register fails the gate-enable check, and a capture stage
       ahead of the skid logic moves every occasion's end a cycle later,
       which the locked bench fails.
     - medium
     - An RTL change only if C1's reconciled check still misses; such a
       stage is first written into the specification and the model's
       schedule, with a two-entry skid buffer. The reconciled check passes
       every port with the tree of run 13, so release 3.0's RTL is frozen
       without it.
     - ``make check-views``; ``make check-gate-enables``; the latency check
   * - C5
     - The tree stage named each SRAM group buffer and its output net alike.
       Parasitics name a net's inner nodes ``NET:N``, which the readers took
       for pins of that instance and dropped, so the clock check timed the
       branch 27 to 34 ps early (routed lead 63 to 75 ps in a trial), and the
       sign-off would have too.
     - high
     - No clock net shares a name with an instance (``sram_trunk_0``,
       ``sram_group_*``); the tree stage's comment says why.
     - the clock check on run 13 (no ``STA-1652`` warning, lead within 6 ps
       of the tree stage's estimate); run record of runs 12 and 13
   * - C6
     - The first trim judged a tap's new size on wires that an earlier trial
       had turned from extracted into estimated ones, and its round widened
       the spread from 33.9-36.7 to 33.9-42.5 ps (run 12); a trial delay
       cell left behind unplaced broke legalisation and routing.
     - medium
     - Every trial is restored and the tap nets extracted again; a round is
       routed and extracted, and taken back if it measures worse.
     - the trim stage's log on run 13 (error 206.8 to 8.1 ps\ :sup:`2`);
       the scratch tests at a 22 ps lead and with a refused round
   * - C7
     - The layout tool writes the same timing model with or without
       ``set_driving_cell`` and leaves the OCV derates out of its clock tree
       paths only, so the model's insertion was 13.4 ps short of the clock
       check's at SS on run 10.
     - medium
     - The view stage scales the clock tree paths by the SDC's derates; the
       view check holds them to the hand-off file within 2 ps and fails a
       global derate that it can't read.
     - ``make check-views`` on run 13; ``tests/test_check_views.py``
   * - C8
     - The kit's hold cells take 34 to 41 ps at SS, so a trim with them
       overshoots the 40 ps lead by more than its own window.
     - low
     - The trim's delay cells are small LVT and SLVT buffers (15 to 24 ps),
       and sizes include the SLVT taps (1 to 4 ps steps).
     - the trim's scratch test at a 22 ps lead (five delay cells, within
       2.3 ps)
   * - D1
     - The specification sizes the outline at 54% starting utilization. At
       54% the derivative's cells and the 7,535 um\ :sup:`2` of macros need
       a core of 34,570 to 35,620 um\ :sup:`2`, a die larger than release
       3.0's, so no smaller outline meets that rule.
     - high
     - Release 3.0's layout keeps the specification's outline and 54%, and
       is built and signed off by the same ``make signoff``. The derivative
       is a second part with its own outline goal in its own configuration,
       and its utilization (65.2% at the start) is its own.
     - release 3.0's two configurations in the release run, with run 13's
       recorded figures, and the goal on ``die_area_um2`` of at most 31,000
       in ``signoff/crombec_csi_compact.toml`` (run 14: 30,929.1)
   * - D2
     - Sized at 66 to 68% of the whole core with the lane bay at a fixed
       62% share, a 29,800 um\ :sup:`2` die gives the lane bay 9,416
       um\ :sup:`2` for about 12,700 of demand (84% density), and the
       placer's minimum density rises to 0.62 to 0.66.
     - high
     - The floorplan script sizes each bay from its units' netlist area,
       grown to placed area, at the placement density, with the pin
       channels, and lends the rooms north of the stacks to the lane bay.
       The die is 30,929.1 um\ :sup:`2`, and the rooms are given to named
       units.
     - run 14, with movable cells at 59.2% of the free area in the first
       global placement (density kept at 0.62), both bays at 58.6 and 58.7%
       fill, room shares of 91.5% and 83.9% and no overflow at global route
   * - D3
     - A 141.48 um core cannot hold the 132.96 um macro column inside the
       script's margins, so the floorplan stops, and the next row pair gives
       a die over the goal.
     - medium
     - D2's outline gives a 144.72 um core. The script stops before
       placement when a stack with its halos and two pin channels does not
       fit.
     - the floorplan script, seen failing on a 140.40 um core (run 14's
       record), and ``make LAYOUT=compact check-floorplan``
   * - D4
     - The 213 ps of slack at 983.04 MHz belongs to the netlist mapped for
       813.80 ps. A netlist mapped for 1,017.25 ps would leave almost no
       margin with the RTL frozen, to save about 470 um\ :sup:`2`.
     - medium
     - The derivative starts from release 3.0's own netlist and its
       equivalence run. The outline was frozen once placed WNS with the
       lanes where the floorplan puts them was positive with margin.
     - run 14, placed at +221.1 ps at 983.04 MHz with the lanes 87.8% in
       their bay, signed off at +196.7 ps, final netlist EQUIVALENT
   * - D5
     - Placed and repaired at the derivative's own 1,017.25 ps, the
       timing-driven placer found no critical net and placed for wire
       alone. The solver's registers missed 813.80 ps by 163.6 ps (+39.9 ps
       at 983.04 MHz), against +17.6 ps when placed at 813.80 ps.
     - high
     - The derivative is placed, repaired and routed at 813.80 ps like
       release 3.0, and signed off at 1,017.25 ps. Its hand-off constraints
       carry 1,017.25 ps.
     - run 14's placement table and the sign-off's slack check at
       1,017.25 ps
   * - D6
     - The derivative's make asked the main layout's make for the netlist,
       but passed its own exported build folder on, so synthesis ran again
       into the derivative's stamps (the netlist came out identical). The
       same would have sent the derivative's sign-off into the main
       layout's folder.
     - medium
     - Every make of the other layout starts with the build folders and the
       layout settings removed from its environment.
     - ``make LAYOUT=compact synth``, which leaves the netlist untouched,
       and the release run, which builds both layouts
   * - D7
     - Search and report, counted in the east bay, are placed in the room
       north of ``u_hd`` beside the sequencer, and the lanes take their
       place in the east bay (69.5% of the east units inside it).
     - low
     - The room north of ``u_hd`` is given to the sequencer, expansion,
       search and report. Counting search and report in the west column
       pushed the SINR unit over the macro column and gave no better timing
       on two seeds, so the plan's split stays.
     - run 14's placement table and unit picture
   * - G1
     - The ECO stage repairs only what its own timing reads as a setup
       miss or a hold slack under its 2 ps floor, and skips paths above its
       10 ps setup margin. A miss that only the sign-off sees leaves it
       idle, and the margins are set after the derivative's settings are
       read. Changing them for both layouts would move release 3.0's hold
       and its recorded figures.
     - medium
     - The derivative is signed off at 813.80 ps on run 14's layout before
       any change, and a class that fails there is given to the
       derivative's ECO stage alone. None failed (setup +19.2 ps, hold
       +8.7 ps), and the flow reads setup 5.8 ps below the sign-off, so no
       ECO input was added and neither layout changed.
     - run 15's sign-off at 813.80 ps; both final DEFs of the release run
       identical to release 4.0's, and the record checks of runs 13 and 14
       in it
   * - G2
     - A hold check of the models that counts inputs from the late mean
       insertion (148.9 ps at FF) reads about 14 ps too kind at FF and
       23 ps at SS, more than the derivative's +8.7 ps hold margin, and a
       tolerance reused from the setup side (14.8 to 17.6 ps) would pass
       any hold arc wrong by less than about 15 ps.
     - medium
     - The view check's hold side takes each port's hold constraint or
       shortest clock-to-output per mode at SS and FF, counts from the
       early register insertion with the 8 ps hold uncertainty, and must
       not read more than 3 ps above the sign-off's hold slack at any
       port, after the input driver's 0.6 to 20 ps.
     - ``make check-views`` in every configuration, against both sign-off
       runs of each layout; seen failing on a model with one input hold
       arc 5 ps optimistic and one output 5 ps optimistic
       (``tests/test_check_views.py``)
   * - G3
     - The plan scaled the port margins at 813.80 ps from ``scan_in[5]`` and
       ``scan_out``, half-period ports that move by 101.7 ps rather than
       203.45 ps. From the used figures at SS, ``s_axis_tuser[11]`` keeps
       about +14.1 ps (309.7 of 323.8 ps) and ``m_axis_tready`` about
       +40.8 ps, since it crosses the die to the report north of ``u_hd``.
     - low
     - Margins restated from the used figures, with those two ports named
       as the ones to watch. The flow's +13.4 ps is compared with release
       3.0's +17.4 ps in the flow against +23.5 ps in the sign-off.
     - run 15: view check +14.1 and +40.8 ps, sign-off +32.0 and +50.5 ps
       at those ports, every input 9.7 to 30.3 ps more pessimistic in the
       models; sign-off +19.2 ps against the flow's +13.4 ps
   * - G4
     - CI takes 1,150 s of about 1,200, and a fourth early run would take
       about three minutes to check the same constraints on the same
       netlist as ``crombec_csi-1228``'s early run and the same placed
       database as ``crombec_csi-compact``'s.
     - low
     - No fourth early run in CI. The configuration is judged in ``make
       signoff``, and the README says so.
     - CI's time on a clean clone; the release run
   * - G5
     - The model writer leaves the OCV derates out of both clock-to-output
       tables of every output, as it does out of the clock tree paths, so
       the models gave 9 to 28 ps more output hold slack at SS than the
       sign-off, and up to 23 ps more output setup slack.
     - high
     - The view stage scales an output's shortest clock-to-output by the
       early derate and its longest by the late one. The port budgets in
       the notes are restated for both layouts.
     - the view check's hold comparison on both layouts (outputs within
       1.5 ps of the sign-off)
   * - G6
     - The layout tool's extraction gives other parasitics than the
       sign-off's (84,051 nets against 84,082 on the derivative), so the
       hand-off's SPEF and the models built on it read up to 6.2 ps more
       output hold slack than the sign-off, beyond any allowance under the
       hold margin that still catches a 5 ps error.
     - medium
     - The hand-off's SPEF is extracted from the final DEF by OpenROAD, as
       the sign-off extracts it, and the views and the clock hand-off are
       timed on it. The flow's own stages keep their extraction, so no
       layout changes.
     - the view check on both layouts; both final DEFs unchanged
   * - G7
     - The models read ``s_axis_tuser[10]`` and ``s_axis_tuser[11]`` 5.0 to
       14.0 ps below the sign-off's hold slack at those ports, after the
       driver, on the same parasitics and with no reconvergence credit in
       the sign-off's path, while every other port agrees within 2.7 ps.
       The cause was not found.
     - low
     - The models are on the safe side there, so the view check allows a
       model 16 ps of pessimism, less than the 21.7 ps by which a model
       counted from the late insertion would read at FF. Listed as an open
       weakness.
     - the view check's hold comparison, which names both ports' figures
   * - H1
     - With the write buffer full, a configuration beat waits in the beat
       register while ``s_axis_tready`` stays high, so the port takes the
       next beat into the skid buffer. Three configuration beats, a whole
       packet or a cut packet of up to 33 beats sent right before a 512th
       channel beat make that beat leave the beat register two cycles after
       its handshake, and the report latency reads 6,836 cycles where the
       Schedule gives 6,835 (three lanes).
     - high
     - ``s_axis_tready`` is also registered low for the cycles in which the
       beat register will hold a configuration beat that the full buffer
       cannot take, so no beat is taken behind it. Both layouts are built
       again from the mended RTL.
     - bench case ``config_to_end`` (latency against the model at three to
       six lanes), planted fault ``config_beat_ready``
   * - H2
     - Release 3.0's hand-off wrote ``crombec_csi_func.sdc`` at 813.80 ps,
       because only the derivative's views took the configuration's period.
       Its ``rst_n`` and scan budgets were 406.9 ps in place of 508.6 ps,
       and no functional constraints at 983.04 MHz were handed off.
     - medium
     - Both layouts write ``crombec_csi_func.sdc`` at 1,017.25 ps and
       ``crombec_csi_func_1228.sdc`` at 813.80 ps.
     - the view check's clock period of every functional constraints file,
       which fails on release 4.1's file of release 3.0
