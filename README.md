# Crombec-CSI

**Release 1.0 is commit 032ec22, and it is signed off.** A clean
`make signoff` of that commit, under the sign-off command's release bars,
rebuilt the block from the RTL to GDS and every hand-off view in 29.6
minutes and gave SIGNOFF PASS with every figure below unchanged, and the
project's checks passed on the same layout (`runs/release_1.0.rst`).

Crombec-CSI is the multi-user CSI hypothesis engine of the handset modem: for
each CSI-RS occasion it projects the channel of 32 ports onto eight DFT
beam-ports, rebuilds the co-scheduled users' channels for up to eight
hypotheses, factors each subband's interference-plus-noise covariance, and
picks the best own precoder per rank by MMSE SINR, reported in 0.125 dB
codes. It is a flat ASAP7 hard macro with one clock at 983.04 MHz, three
multiply-accumulate lanes and eight SRAM macros.

![Routed block](runs/crombec_csi_routed.png)

**Status: SIGNOFF PASS.** The whole sign-off run on the routed block passes
(run 04, `runs/r04_placement_hold.rst`), and the project's own checks pass
on the same layout. The layout and every figure below come from the RTL and
flow of commit a88d10c, which release 1.0 reproduces exactly. The RTL was
frozen at commit 417d9c9; the one RTL change since (d4f87d8) qualifies the
design assertions by a reset flag, in simulation only, and leaves the
netlist byte-identical. `signoff/pending` is empty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | met at 1017.25 ps | run 04, sign-off |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +42.2 ps (func), +6.64 ns (shift) | run 04, sign-off |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +29.4 ps at SS, +10.4 ps at FF | run 04, sign-off |
| Report latency, largest configuration, 3 lanes | <= 70,000 cycles | 64,327 (model: 64,327) | run 04, bench `workload` |
| Report latency, 4 lanes (for reference) | equal to the model | 44,359 (model: 44,359) | `scripts/check_latency.py` |
| SLVT share of cells | <= 35% | 8.4% of 73,207 | run 04, `scripts/check_vt_mix.py` |
| Static IR drop per rail | <= 2% | 1.19% (8.3 mV) | run 04, sign-off |
| Outline | at most 35,476 um2, 1.4:1 | 222.70 x 159.30 um, 35,475 um2 (1.398:1) | run 04, sign-off goal |
| Starting utilization | 54% | 56.4% routed | run 04, sign-off |
| Lane accumulator paths | single-cycle, no exception | no multicycle, false path or delay bound in either mode's constraints | run 04, sign-off |
| Signal layers | M1 to M7 | M2 to M7 used, power on M1, M2 and M5 to M9 | run 04, sign-off |
| Scan | full scan, 8 chains | 13,819 flops, 8 chains of 1,727 to 1,728 | run 04, `scripts/check_scan_shift.py` |
| Planned size | derived by unit (specification, Size) | 77,614 placed cells, 73,207 without taps | run 04, `make unit-map` |

Other figures of run 04: power 64.7 mW in the `workload` run at TT (36.9 mW
of it the SRAMs, an estimate), 1,557 hold buffers (4,456 in run 03), clock
insertion 221 to 259 ps at SS with 38 ps of skew in both modes, 594 mm of
wire, no router or DRC violation beyond the stock markers.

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

Open, and known weaknesses:
- Accuracy falls at strong interference: at most one code of error up to
  12 dB interference-to-noise ratio, 4 codes at 22 dB and 45 at 32 dB. L
  and L^-1 saturate at Q12 in 16 bits on ill-conditioned subbands, and `z`,
  scaled to the smallest pivot, rounds away the co-user terms
  (specification, Numerical range). With every format widened, one seed of
  the experiment still keeps 4 codes at 32 dB from a narrowing not found.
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
  lanes' partial products). The full proofs are the project's equivalence
  run of the placed netlist against the RTL (`make equiv`, in CI) and the
  sign-off's proof of the final netlist against the synthesized one.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout with its Python module, and Python 3 with pytest. The
build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence and the early sign-off, and the project checks |
| `make place` | synthesis to the placed, scan-stitched database |
| `make views` | clock tree, routing, ECO, final database, GDS and the hand-off views in `build/backend/final/` (see the integration notes) |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run and the project checks, including the view check and the tests of the checks that read the final layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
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
