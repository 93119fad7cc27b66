# Crombec-CSI

Crombec-CSI is the multi-user CSI hypothesis engine of the handset modem: for
each CSI-RS occasion it projects the channel of 32 ports onto eight DFT
beam-ports, rebuilds the co-scheduled users' channels for up to eight
hypotheses, factors each subband's interference-plus-noise covariance, and
picks the best own precoder per rank by MMSE SINR, reported in 0.125 dB
codes. It is a flat ASAP7 hard macro with one clock at 983.04 MHz, three
multiply-accumulate lanes and eight SRAM macros.

![Routed block](runs/crombec_csi_routed.png)

**Status: SIGNOFF PASS.** The whole sign-off run on the routed block passes
(run 03, `runs/r03_route.rst`), and the project's own checks pass on the
same layout. The layout and every figure below come from the RTL and flow
of commit f00868c (the RTL is frozen at commit 417d9c9). A clean
`make signoff` at commit ac1df42 rebuilt the block from the checkout to GDS
in 22.8 minutes of wall time, reproduced every figure exactly and gave
SIGNOFF PASS; its scan check passed once the check's own fault (run 03) was
mended at commit ef02814. `signoff/pending` holds one row of the project's
own, on the planned size.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 983.04 MHz (1017.25 ps) | met at 1017.25 ps | run 03, sign-off |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +37.0 ps (func), +6.59 ns (shift) | run 03, sign-off |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +19.0 ps at SS, +4.5 ps at FF | run 03, sign-off |
| Report latency, largest configuration, 3 lanes | <= 70,000 cycles | 64,327 (model: 64,327) | run 03, bench `workload` |
| Report latency, 4 lanes (for reference) | equal to the model | 44,359 (model: 44,359) | `scripts/check_latency.py` |
| SLVT share of cells | <= 35% | 9.2% of 75,753 | run 03, `scripts/check_vt_mix.py` |
| Static IR drop per rail | <= 2% | 1.20% (8.4 mV) | run 03, sign-off |
| Starting utilization | 54% | 55.7% placed, 56.9% routed | runs 02 and 03 |
| Outline | rectangle, 1.4:1 | 222.70 x 159.30 um (1.398:1) | run 02 |
| Lane accumulator paths | single-cycle, no exception | no multicycle, false path or delay bound in either mode's constraints | run 03, sign-off |
| Signal layers | M1 to M7 | M2 to M7 used, power on M1, M2 and M5 to M9 | run 03, sign-off |
| Scan | full scan, 8 chains | 13,819 flops, 8 chains of 1,727 to 1,728 | run 02, `scripts/check_scan_shift.py` |
| Planned size | about 50,000 cells | 75,753 placed cells without taps and fill | runs 01 and 03 |

The block is implemented flat, with no hardened partition, so flat timing
across a hierarchy does not apply: the sign-off run times the whole netlist.

## Closed and open

Closed:
- Specification, interface and integration notes in `doc/`, with the review
  table in `doc/design_review.rst`.
- Bit-exact Python model with its unit tests, and the generated test cases
  in `tests/cases/`.
- RTL of every unit at full size; the testbench's twelve runs pass, with
  coverage at or above 90% of lines and branches and the mutant bars met.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock tree, routing, ECO stage, GDS and hand-off views, driven by make.
- Physical implementation to a signed-off GDS, with the hand-off views
  (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes).
- RTL freeze at commit 417d9c9. From here an RTL change needs a reason
  from a report, a review finding or a failing test.

Open, and known weaknesses:
- The locked limits give a planned size of 100,000 cells, while the
  requirements estimate about 50,000; the block measures 75,753. The limit
  is kept as locked and the difference is listed in the review table (N3)
  and in `signoff/pending`.
- Accuracy falls at strong interference: at most one code of error up to
  12 dB interference-to-noise ratio, 4 codes at 22 dB and 45 at 32 dB
  (specification, Numerical range).
- The plan's per-unit placement regions are not applied. The search and
  report units sit in the north-west rather than the east bay.
- SRAM timing rests on typical-only views with a 10% derate, so the figures
  through the macros are estimates.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout with its Python module, and Python 3 with pytest. The
build folder `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence and the early sign-off, and the project checks |
| `make place` | synthesis to the placed, scan-stitched database |
| `make views` | clock tree, routing, ECO, final database, GDS and the hand-off views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run and the project checks |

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
