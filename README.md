# Crombec-CSI

Crombec-CSI is the multi-user CSI hypothesis engine of the handset modem: for
each CSI-RS occasion it projects the channel of 32 ports onto eight DFT
beam-ports, rebuilds the co-scheduled users' channels for up to eight
hypotheses, factors each subband's interference-plus-noise covariance, and
picks the best own precoder per rank by MMSE SINR, reported in 0.125 dB
codes. It is a flat ASAP7 hard macro with one clock and three
multiply-accumulate lanes around eight SRAM macros. Release 3.0 runs at
1228.8 MHz and, on the same layout, at 983.04 MHz. The picture is release
3.0's routed layout (run 13).

![Routed block, release 3.0](runs/r13_routed.png)

**Release 3.0, the 1228.8 MHz speed grade, is signed off on run 13's
layout.** One routed layout gives SIGNOFF PASS in both sign-off
configurations: `signoff/crombec_csi.toml` at 983.04 MHz with release 2.0's
power goals and eleven planted faults, and `signoff/crombec_csi_1228.toml`
at 813.80 ps with its own goals. Both runs are recorded in
`runs/signoff.csv`, `signoff/pending` is empty, and every project check
passes on that layout. A clean `make signoff SIGNOFF_FLAGS=--release` of
commit 0fcf475, from a fresh clone with an empty build folder and an empty
HOME, passed every step in 56 minutes and gave run 13's figures again
(`runs/release_3.0.rst`); the table's figures come from that commit. CI
(`.ci/run`, which calls `make test`) passed on a clean clone of 3fb7f76 in
909 s; the later commits change documents and the final layout's check
tests. Function, ports, pins, pin order, outline and latency in cycles are
release 2.1's. The RTL is frozen at commit f7cd2ce (specification, Speed
grade).

| Target | Required | 983.04 MHz (run 13) | 1228.8 MHz (run 13) |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 29 passed | PASS, 28 passed |
| Period | 1017.25 ps; at most 813.80 ps | 1017.25 ps | 813.80 ps |
| Setup at SS, 5% OCV, 30 ps uncertainty, both modes | WNS >= 0 | +213.2 ps | +23.5 ps |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | WNS >= 0 | +7.7 ps (FF) | +7.7 ps (FF) |
| Power, `workload` run at TT (estimate) | <= 40 mW; <= 50 mW | 34.51 mW | 39.21 mW |
| Sequential plus clock-tree power | <= 16 mW; <= 20 mW | 9.87 mW | 12.33 mW |
| Static IR drop per rail | <= 2% | 0.53% | 0.59% |
| Planted faults caught by the bench | all | 11 of 11 | not planted in this configuration |
| Project's view check, port budgets from the mean insertion | every port | worst input +215.4 ps (`rst_n`) | worst input +52.0 ps (`s_axis_tuser[10]`), output +160.0 ps |
| Register skew at SS, TT and FF, clock check | <= 41 ps | 30.5, 25.3, 23.0 ps | the same layout |
| SRAM clock lead on the mean at SS, clock check | 20 to 60 ps, every macro | 38.1 to 41.5 ps | the same layout |
| Report latency, largest configuration, 3 lanes | <= 70,000 cycles | 64,327 (model: 64,327) | the same, in cycles |
| Clock-gate enables from a register a cycle ahead | every gate | 57 of 57 | the same netlist |
| Final netlist against the RTL, project's equivalence run | proved | EQUIVALENT | the same netlist |
| Outline, pins and pin order | release 2.1's | abstract equal to release 1.1's (0 differences) | the same layout |
| SLVT share of cells | <= 35% | 14.5% of 79,018 | the same layout |
| Scan | full scan, 8 chains | 15,380 flops (45 spare), 8 chains of 1,922 to 1,923 | the same layout |
| Coverage and mutants, locked bench alone | 90%, 90%; 85%, 70% | lines 96.0%, branches 92.0%; 28 of 30, 17 of 20 | the same |

The hand-off figures (insertion at the `clk` pin without a driver, skew and
SRAM lead at SS, TT and FF, port budgets at both clocks, power by unit) are
in the integration notes, Release 3.0; the power tables by unit are
`runs/power/r13.rst` and `runs/power/r13_1228.rst`.

**Release 2.1 (commit 7ee4e99)** adds header bit 37, "reserved-type beat
since the previous report", and fixes the bit 35 window, as a metal-only ECO
on release 2.0's routed layout (`runs/release_2.1.rst`, run 07 in
`runs/r07_reserved_flag_eco.rst`, its equivalence in
`runs/release_2.1_equivalence.rst`). **Release 2.0 is commit a9bedd5**, a
power recovery respin of release 1.1 (`runs/release_2.0.rst`). **Release
1.1 is commit 1c3ae12** (`runs/release_1.1.rst`), the saturation flag as an
ECO on release 1.0's routed database. **Release 1.0 is commit 032ec22**
(`runs/release_1.0.rst`). Each rebuilds from its own commit:
`git checkout <commit>`, then `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout; at 1c3ae12 that rebuilds release 1.0 and then applies
release 1.1's ECO, and at 7ee4e99 release 2.0 and then release 2.1's ECO.
The sign-off's lock check compares the checkout with the locked files of
today, which hold release 2.1's testbench, so at those commits but 7ee4e99
it fails on `tb/`, which those releases kept unpatched, and every other
check is as recorded.

## What release 3.0 changes

Release 3.0 keeps release 2.1's function, ports, pins, pin order, outline
and latency bound in cycles, so that the chip's floorplan takes it as it is.

- One layout, timed at two clocks. The functional constraints take the
  period from one variable (813.80 ps; the main configuration sets
  1017.25 ps).
- Synthesized for 813.80 ps, release 2.1's RTL meets the period (run 08).
  No register stage was needed for timing, and the schedule is release
  2.1's (specification, Speed grade). Every clock gate's enable comes from a
  register set a cycle ahead (57 of 57), each lane has its own registers
  for the SRAM read data and for the issue register's operation fields, and
  the gather write into `u_bd` is registered.
- The SRAMs are clocked from a branch of their own off the root buffer,
  through ICGx5 gates, and lead the registers by 38 to 42 ps at SS in place
  of 110 to 139 ps. The tree stage reads the arrivals on the legalized,
  globally routed tree, and a trim stage after routing resizes the eight
  taps against extracted arrivals (specification, Clock tree;
  `runs/r12_sram_branch.rst`). The insertion fell by about 100 ps.
- The hand-off insertion is defined at the `clk` pin without a driving
  cell and written to `crombec_csi_clock.json`; the timing models (SS, TT
  and FF) carry clock tree paths equal to it, and the view check counts the
  port budgets from its mean, at both periods.
- The placer's seed and the layout stages' thread count are pinned in
  `flow/settings.tcl`; a rebuild gives the recorded figures exactly.
- Release 2.1's patches are folded into `rtl/` and `tb/`, and its five
  planted faults are in the main configuration.
- The lane bay is wider (macro column 10.96 um east), and each spare group
  holds a TIEHI beside its TIELO.

## What release 2.1 changes

- Header bit 37 is set when a beat of reserved type was accepted after the
  beat that ended the previous occasion, or since reset, and before the beat
  that ends this occasion; header-only reports carry it (interface, Report).
- Bit 35 is sampled and cleared only at the occasion's end. Releases 1.0 to
  2.0 sampled it again three cycles later for a processed occasion, so a bad
  configuration packet ending 1 to 3 beats after the 512th beat went into the
  wrong report.
- At commit 7ee4e99 the change was kept as RTL and bench patches that make
  applied to copies. They are now folded into `rtl/` and `tb/`, the five
  planted faults of release 2.1 are in the main sign-off configuration,
  and the spare-mapping and branch-routing scripts stay for the next
  metal-only ECO. The model has a release switch for 2.1, and five
  directed cases cover both bits.

## What release 2.0 changes

Release 2.0 keeps release 1.1's function, ports, pins, outline, latency and
port budgets. Release 1.1's RTL and testbench patches are folded into
`rtl/` and `tb/`, and the block is synthesized and laid out afresh:

- Clock gates where the power went (`runs/power/`, made by
  `scripts/power_table.py`): a gate in front of each SRAM macro, opened by
  its request, and of each read capture; gates for register groups that
  hold values for many cycles; unit gates for the SINR unit, the search,
  the report and the ingest (specification, Clocks, gating and reset). 48
  gates in all, against 5.
- 45 groups of spare cells on a 25 um grid, each with inverters, NAND2,
  NOR2, AOI22, OAI22, XOR2, a buffer and a scan flop in the chains
  (specification, Spare cells).
- `scan_en` is timed in the shift mode, and the flow repairs that mode's
  hold (integration notes, Port budgets).

## Earlier releases' targets and results

Release 2.1's figures come from run 07 (its whole sign-off run), release
2.0's from run 06 (commit a9bedd5), release 1.1's from run 05. Release
3.0's placed trial netlist is in runs 08 to 10 (`runs/r08_speed_grade_placement.rst`,
`runs/r09_trial_netlist.rst`, `runs/r10_first_route.rst`).

| Target | Required | Release 2.1, run 07 | Release 2.0, run 06 | Release 1.1, run 05 |
|---|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | met | met | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +42.2 ps (func), +5.49 ns (shift) | +42.2 ps (func), +5.49 ns (shift) | +25.5 ps (func), +6.62 ns (shift) |
| Hold at SS and FF, 8 ps uncertainty, both modes | WNS >= 0 | +29.0 ps at SS, +9.0 ps at FF | +29.0 ps at SS, +9.0 ps at FF | +29.4 ps at SS, +10.4 ps at FF |
| Power, `workload` run at TT (release 2.0's target) | <= 40 mW | 33.19 mW | 33.19 mW | 64.70 mW |
| Sequential plus clock-tree power (release 2.0's target) | <= 16 mW | 8.89 mW | 8.89 mW | 22.57 mW |
| Cells added and moved by the ECO (release 2.1's target) | 0 | 0 and 0 | n/a | n/a |
| Frozen against release 2.0: base layers, clock tree, pins, outline, M6 to M9 | unchanged | unchanged (14 of 14) | n/a | n/a |
| Report latency, largest configuration, 3 lanes | <= 70,000 cycles | 64,327 (model: 64,327) | 64,327 | 64,327 |
| SLVT share of cells | <= 35% | 8.8% of 73,964 | 8.8% of 73,964 | 8.5% of 73,578 |
| Static IR drop per rail | <= 2% | 0.48% | 0.48% | 1.19% (8.3 mV) |
| Outline and pins | release 2.0's for 2.1 | abstract equal to release 2.0's | 222.70 x 159.30 um, abstract equal to release 1.1's | 35,475 um2 (1.398:1) |
| Starting utilization | 54% | 56.5% routed | 56.5% routed | 56.5% routed |
| Lane accumulator paths | single-cycle, no exception | the same | no multicycle, false path or delay bound | the same |
| Signal layers | M1 to M7 | the same; the ECO's wires on M1 to M5 | M2 to M7 used, power on M1, M2 and M5 to M9 | the same |
| Scan | full scan, 8 chains | 13,874 flops (44 spare), chains as release 2.0 | 13,874 flops (45 spare), 8 chains of 1,734 to 1,735 | 13,829 flops, 1,728 to 1,729 |
| Planned size | derived by unit (specification, Size) | 73,964 placed cells | 73,964 placed cells | 73,577 |

Other figures of run 06: the SRAMs draw 19.1 mW (14.5 of it the
specification's fixed per-macro figures, an estimate), clock insertion 317
ps at SS with 41 ps of skew (222 and 33 in release 1.1), 637 mm of wire
(598), 1,183 hold buffers, no router or DRC violation beyond the stock
markers.

The block is implemented flat, with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off run times the whole netlist.

## Closed and open

Closed:
- Specification, interface and integration notes in `doc/`, with the review
  table in `doc/design_review.rst`. The specification derives the planned
  size from a table of cells by unit (Size) and locates the cause of the
  accuracy limit (Numerical range).
- Bit-exact Python model with its unit tests, an accuracy experiment
  (`python3 -m model.accuracy`) and the generated test cases in
  `tests/cases/`.
- RTL of every unit at full size; the testbench's twelve runs pass, with
  coverage at or above 90% of lines and branches and the mutant bars met.
  The design assertions check only after a reset, and the reset runs from
  sixteen random starts pass with every assertion enabled.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock tree, routing, ECO stage, GDS and hand-off views, driven by make.
- Physical implementation to a signed-off GDS. Scan chains are stitched by
  clock leaf after the tree, which cut the hold buffers from 4,456 to 1,557
  (`runs/r04_placement_hold.rst`).
- Hand-off views built by `make views`: GDS, LEF, final netlist, SPEF, SDC
  of both modes, Liberty for each mode at SS, TT and FF, and the clock
  hand-off file, held to the final layout by `scripts/check_views.py` in
  `make signoff` at both periods.
- The clock check measures every register and SRAM clock pin in both modes
  at SS, TT and FF, with and without the constraints' driver on `clk`,
  bounds the register skew at 41 ps and every SRAM lead at 20 to 60 ps at
  SS, and reports the SRAM-input hold and hold buffers at FF.
- RTL freeze at commit 417d9c9 for releases 1.0 to 2.1, and at commit
  f7cd2ce for release 3.0. From here an RTL change needs a reason from a
  report, a review finding or a failing test.
- Release 2.0's power recovery in run 06: 33.19 mW against the target of
  40, sequential plus clock-tree power 8.89 mW against 16, with the power
  tables of release 1.1 and run 06 in `runs/power/`. Three planted faults
  of the gates (an SRAM gate held closed, a register gate opened a cycle
  late, a unit gate that stays closed) are each caught by the bench.
- Spare cells in the chains and in every check, and `scan_en` timed and
  repaired in the shift mode. Review rows P1 to P5 in
  `doc/design_review.rst`.
- Release 1.1, the saturation flag, as an ECO on release 1.0's routed
  database: a model with a release switch and both sets of expected
  reports, the directed case `saturation_flag` with each kind of
  saturation, both flag orders and every lane, three planted faults caught
  by the bench, its own sign-off configuration with a frozen table against
  release 1.0's layout, and the final netlist proved against the patched RTL
  by the project's equivalence run (`make eco-equiv` at commit 1c3ae12). The
  abstract is release 1.0's (`scripts/compare_abstracts.py`).
- Release 2.1 as a metal-only ECO (run 07): the directed case of the bit
  35 window failing on release 2.0's RTL, the reserved-beat cases, five
  planted faults caught by the bench, the mapping onto spare cells with
  each changed cone proved by ABC's `cec`, branches routed on M1 to M5 with
  every other wire held, the frozen comparison right after the ECO route,
  and release 2.1's whole sign-off. Review rows M1 to M7 in
  `doc/design_review.rst`.
- Release 2.1's final netlist proved against the patched RTL in two jobs
  that meet at the fresh synthesis of that RTL: the RTL against the fresh
  synthesis, guided by its own build steps (27 s), and the fresh synthesis
  against the final netlist with no guide (118 s); the same rule fails on
  release 2.0's final netlist, at the four changed registers. Run against a
  build of commit 7ee4e99 by
  `make -f tools/eco21_equiv.mk RELEASE21_BUILD=<that build>`
  (`runs/release_2.1_equivalence.rst`, with the routes that stayed open).

- Release 3.0 (runs 08 to 13): the fold of release 2.1 with its faults,
  the period variable and both sign-off configurations with the early
  sign-off of each in CI, the model's schedule switch with the expected
  files held to release 2.1's digests, registered enables for all 57 gates
  with their check, the lane-side read and issue registers and the gather
  register with no added cycle, the wider lane bay, the SRAM clock branch
  and the routed trim, the hand-off insertion without a driver and the view
  check counted from it, both whole sign-off runs recorded on one layout,
  the project's checks and the final netlist's equivalence on it, the
  specification's Speed grade, Clock tree and Size, and review rows S1 to S5
  and C1 to C8.
- The three mutants that no input reaches have their claims checked by
  `make check-survivors` (in CI): the reciprocal over the faulty
  denominator's whole range in both simulators, the faulty signals' cones,
  the diagonal fault's lane proved equal to the RTL, and proofs on the
  sequencer's decode; what stays argument is written in `tb/README.rst`.

Open, and known weaknesses:
- Placed timing moves with the placer's seed (run 09's settings gave -14.5
  to +15.6 ps over three seeds); the seed is pinned, and other seeds are not
  signed off.
- The view check reads input arcs at 60 ps of slew, where the constraints'
  BUFx4 gives 13.4 ps, so it reads up to 15.4 ps less slack than the
  sign-off at the inputs; the sign-off's table keeps one path per endpoint,
  which hides `s_axis_tuser[11]`'s worst path there (run 13 record, Port
  views).
- The trim's take-back and delay-cell paths ran only in scratch tests, not
  in the release run, which needed neither; the tree stage's loop needed
  one pass.
- The lanes are not held to their bay: 16% of their cell area lies outside
  it (run 10). Without regions, the room south of the port-channel pair
  takes one lane's multiplier, at some seeds apart from the rest of its
  lane. Keeping placement out of that room cost 6.9 and 19.3 ps of WNS on
  two seeds, so the flow leaves it open (run 11). Held by regions, a lane
  can be placed in two clusters and its narrowing stage's writes into its
  vector entries stretch (-201.5 ps with one seed, 9.5% to 24% more wire);
  a write-data register per group of entries is not worked through (run 09
  record, Bays).
- The copies of the issue register beside each lane and the gather
  register add 418 flops on the free clock or their own gates; their power
  is inside the lanes' and the sequencer's rows of the power tables, not
  measured on its own. The `u_hd` request a cycle ahead reads `rst_n` directly.
- The sign-off's bench build leaves the design's assertions out; they run
  in the project's four-state runs of every bench run (`make
  check-bench-runs`, in CI) and of the reset check.
- The proof of release 2.1's final netlist is free of build-step guides
  only in its second half; the first half is guided by the fresh
  synthesis's own steps, as the proof of every placed netlist is.
- Release 2.1's clear of `config_error` takes 13 spare gates where moving
  one input of an existing gate would serve, because that input's net runs
  on M6 and the ECO keeps M6 as it is.
- Releases 2.0 and 2.1 keep their SRAM clock lead of 110 to 138 ps at SS
  (run 07 record); the branch and trim of release 3.0 are not applied to
  them.
- Branch coverage (92.0%) and the mutant scores by the locked bench alone,
  which is what binds at a release (28 of 30, and 17 of 20 in control logic
  in the release rebuild), are close to their bars (90%, 26 of 30 and 14 of
  20). The release rebuild's control survivors 93 and 105 hold the search's
  and the report's unit gates open; the clock-gating bench catches both,
  but the sign-off counts no extra bench at a release (`tb/README.rst`,
  Unit gates held open). The case
  `low_amplitudes` catches the expansion mutant that no case reached, and
  the clock-gating bench (`tests/gating_tb.sv`) the mutants that only hold a
  gate open, but an extra bench does not count at a release. Three mutants
  survive both benches, and no input reaches them by the reasoning in
  `tb/README.rst`, which `make check-survivors` checks in CI: the SINR
  denominator's sign bit stuck at 1 (the reciprocal gives the same result
  over the whole affected range, simulated exhaustively), a bit of a lane's
  diagonal shift count (the faulty lane proved equal to the RTL) and lane
  0's `o_valid` stuck at 1 (proofs on the sequencer's decode, a simulation
  of the lane pipeline through reset from random starts, and an argument
  for the rest).
- Accuracy falls at strong interference: at most one code of error up to
  12 dB interference-to-noise ratio, 4 codes at 22 dB and 45 at 32 dB. L
  and L^-1 saturate at Q12 in 16 bits on ill-conditioned subbands, and `z`,
  scaled to the smallest pivot, rounds away the co-user terms
  (specification, Numerical range). With every format widened, one seed of
  the experiment still keeps 4 codes at 32 dB from a narrowing not found.
- Release 1.1's flag marks only part of the large errors. Of the codes off
  by more than 2 in the accuracy experiment, 5 of 73 at 27.5 dB and 90 of
  576 at 32 dB lie in a flagged hypothesis. The rest are unflagged, and of
  these 41 and 203 come from `z` rounding, which the flag does not cover; a
  clear flag bounds nothing above about 22 dB (specification, Numerical
  range).
- The sign-off proves release 1.1's final netlist against release 1.0's
  synthesized netlist with the ECO's netlist patch, not against a fresh
  synthesis of the patched RTL: that comparison leaves 145 registers of the
  multipliers undecided, because synthesis rebuilds every unit for a change
  in one (`runs/r05_saturation_eco.rst`). One cell of release 1.0,
  `u_report._3424_`, drives nothing since the ECO and stays.
- SRAM timing rests on typical-only views with a 10% derate, and SRAM power
  on the Liberty views and the specification's per-macro figures, so the
  figures through the macros, the power and the IR drop are estimates.
- The view check holds setup and clock-to-output arcs to the port budgets
  but not hold arcs; it compares the abstract's M1 to M7 obstructions only
  as whole-block blockages, and reads only the GDS outline.
- `s_axis_tuser[9]` is reserved and unread, so it has arcs in no timing
  model.
- The sign-off's comparison of the synthesized netlist with the RTL rests
  on 64 random runs of 20,000 cycles for 1,013 of the 13,819 registers (the
  lanes' partial products; 1,020 compare points in release 1.1). The full proofs are the project's equivalence
  run of the placed netlist against the RTL (`make equiv`, in CI) and the
  sign-off's proof of the final netlist against the synthesized one.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, yosys-abc, KLayout with its Python module (named by `PYTHON_EXE`
or `KLAYOUT_PYTHON`), and Python 3 with pytest and numpy
(`python3 -m pip install pytest numpy`). `make check-prerequisites` stops at
the first that is missing, and `make signoff` runs it first. The build
folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence and the early sign-off, and the project checks |
| `make place` | synthesis to the placed, scan-stitched database |
| `make views` | clock tree, routing, SRAM clock trim, ECO, final database, GDS and the hand-off views in `build/backend/final/` (see the integration notes) |
| `make signoff` | from a clean checkout to GDS, the whole sign-off runs at 983.04 MHz and at 1228.8 MHz, one after the other, and the project checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make unit-map` | the placed cells coloured by unit, and the size table by unit of the final layout (`scripts/unit_map.py --table` on `build/flow/5_place.def` for the placed one) |
| `make gates-picture` | the final layout with the clock gates and the spare cells marked |
| `make power-table`, `make power-table-1228` | the power by unit and kind from the last whole sign-off run at each clock (also part of `make signoff`) |
| `make check-clock`, `make check-views`, `make port-slack` | the clock check with its bounds, the view check at both periods, and the view check's port slack beside the speed grade's sign-off (the first two in `make signoff`) |
| `make equiv-final` | the final netlist proved against the RTL (also part of `make signoff`) |
| `make check-survivors` | the claims on the three mutants that no input reaches (also part of `make test`) |
| `make check-abstract` | the abstract compared with release 1.1's (`signoff/reference/`; also part of `make signoff`) |
| `make path-classes` | the setup endpoints within 5% of the period at placement, by start and end unit and register group |
| `make early` | the early sign-off of the placed layout at 983.04 MHz and at 1228.8 MHz (also part of `make test`) |
| `make check-gate-enables` | every clock gate's enable straight from a register (also part of `make test`) |
| `make check-abstract-placed` | the placed database's outline and pins against release 1.1's abstract (also part of `make test`) |
| `make -f tools/eco21_equiv.mk RELEASE21_BUILD=<build>` | release 2.1's equivalence proof, on the build folder of a 7ee4e99 checkout |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table |
| `model/` | reference model, latency and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the simulation models of the macros |
| `tests/` | model and check tests, generated cases, the clock-gating bench |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | project checks and table generators |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations at 983.04 and 1228.8 MHz, locked limits, pending rows |
| `runs/` | table of runs and the records that decided something |
