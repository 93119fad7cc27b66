# Crombec-CSI

**Release 1.1 is commit 1c3ae12, and it is signed off.** It adds a
saturation flag to the report, built as an ECO on release 1.0's routed
database. A clean `make signoff` of that commit, under the sign-off
command's release bars, rebuilt release 1.0 from the RTL to GDS, applied the
ECO and gave SIGNOFF PASS for both releases in 54 minutes, and the
project's checks passed on both layouts (`runs/release_1.1.rst`).

**Release 1.0 is commit 032ec22** (`runs/release_1.0.rst`).

**Work toward release 2.0, a power recovery respin, is under way.** Release
1.1's RTL and testbench changes are now folded into `rtl/` and `tb/`, so
`make` builds release 1.1's function from the RTL through a fresh synthesis
and layout; that layout is not yet signed off, and the figures below are
still those of the releases' own runs.

Each release rebuilds from its own commit: `git checkout 1c3ae12` (or
`032ec22`), then `make signoff SIGNOFF_FLAGS=--release` in a clean checkout.
At 1c3ae12 that rebuilds release 1.0 and then applies release 1.1's ECO.
The sign-off's lock check compares the checkout with the locked files of
today, which since release 1.1 include release 1.1's testbench: at those
commits it therefore fails on `tb/`, which the releases kept unpatched, and
every other check is as recorded.

Crombec-CSI is the multi-user CSI hypothesis engine of the handset modem: for
each CSI-RS occasion it projects the channel of 32 ports onto eight DFT
beam-ports, rebuilds the co-scheduled users' channels for up to eight
hypotheses, factors each subband's interference-plus-noise covariance, and
picks the best own precoder per rank by MMSE SINR, reported in 0.125 dB
codes. It is a flat ASAP7 hard macro with one clock at 983.04 MHz, three
multiply-accumulate lanes and eight SRAM macros.

![Routed block](runs/crombec_csi_routed.png)

## What release 1.1 changes

Bit 22 of each block header beat is set when an entry of L or L^-1 of that
hypothesis saturated in any subband, so that a scheduler does not rank the
hypothesis on codes that are then wrong (specification, Phase C; interface,
Report). Release 1.0 sends zero there. Codes, metrics, every other bit,
timing, latency, pins and outline are unchanged (integration notes, Release
1.1). The RTL and testbench changes were the patches `eco/rtl.patch` and
`eco/tb.patch` of commit 1c3ae12, now folded into `rtl/` and `tb/`, and
the layout change is a scripted stage that adds 370
cells into free sites of release 1.0's final database, moves and removes
none, and routes 711 nets again (`runs/r05_saturation_eco.rst`).

## Targets and results

Release 1.1's figures come from run 05 (sign-off of the ECO at commit
1c3ae12), release 1.0's from run 04.

| Target | Required | Release 1.1, run 05 | Release 1.0, run 04 |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | met | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +25.5 ps (func), +6.62 ns (shift) | +42.2 ps (func), +6.64 ns (shift) |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +29.4 ps at SS, +10.4 ps at FF | +29.4 ps at SS, +10.4 ps at FF |
| Report latency, largest configuration, 3 lanes | <= 70,000 cycles | 64,327 (model: 64,327) | 64,327 |
| SLVT share of cells | <= 35% | 8.5% of 73,578 | 8.4% of 73,207 |
| Static IR drop per rail | <= 2% | 1.19% (8.3 mV) | 1.19% (8.3 mV) |
| Outline | at most 35,476 um2, 1.4:1 | 222.70 x 159.30 um, 35,475 um2 (1.398:1) | the same |
| Starting utilization | 54% | 56.5% routed | 56.4% routed |
| Lane accumulator paths | single-cycle, no exception | no multicycle, false path or delay bound | the same |
| Signal layers | M1 to M7 | M2 to M7 used, power on M1, M2 and M5 to M9 | the same |
| Scan | full scan, 8 chains | 13,829 flops, 8 chains of 1,728 to 1,729 | 13,819 flops, 1,727 to 1,728 |
| ECO (release 1.1's own targets) | pins, outline and placement of release 1.0 kept; at most 400 cells added | kept; 370 added, 0 moved or removed | n/a |
| Planned size | derived by unit (specification, Size) | 77,984 placed cells, 73,577 without taps | 77,614, 73,207 |

Other figures of run 05: power 64.70 mW in the `workload` run at TT (64.69
in run 04; 36.9 mW of it the SRAMs, an estimate), clock insertion 221 to
260 ps at SS with 39 ps of skew, 598 mm of wire (594), no router or DRC
violation beyond the stock markers.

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
  of both modes and Liberty for each mode at SS and FF, held to the final
  layout by `scripts/check_views.py` in `make signoff`.
- The clock check measures every register and SRAM clock pin in both modes
  at SS, TT and FF.
- RTL freeze at commit 417d9c9. From here an RTL change needs a reason
  from a report, a review finding or a failing test.
- Release 1.1, the saturation flag, as an ECO on release 1.0's routed
  database: a model with a release switch and both sets of expected
  reports, the directed case `saturation_flag` with each kind of
  saturation, both flag orders and every lane, three planted faults caught
  by the bench, its own sign-off configuration with a frozen table against
  release 1.0's layout, and the final netlist proved against the patched RTL
  by the project's equivalence run (`make eco-equiv` at commit 1c3ae12). The abstract is
  release 1.0's (`scripts/compare_abstracts.py`).

Open, and known weaknesses:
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
- Placement along the data flow: three attempts with unit fences and guides
  lost wire length or timing, so the present placement stays, with 27% of
  the lane cells outside the lane bay. The broadcast of the SRAM read buses
  and the expansion to every lane limits it (`runs/r04_placement_hold.rst`).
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
| `make views` | clock tree, routing, ECO, final database, GDS and the hand-off views in `build/backend/final/` (see the integration notes) |
| `make signoff` | from a clean checkout to GDS, the whole sign-off run and the project checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make unit-map` | the placed cells coloured by unit, and the size table by unit of the final layout |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table |
| `model/` | reference model, latency and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the simulation models of the macros |
| `tests/` | model and check tests, generated cases |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | project checks and table generators |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, pending rows |
| `runs/` | table of runs and the records that decided something |
