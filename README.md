# Crombec-CSI

Crombec-CSI is the multi-user CSI hypothesis engine of the handset modem.
For each CSI-RS occasion it rebuilds the co-scheduled users' channels for up
to eight hypotheses, factors each subband's interference-plus-noise
covariance and picks the best own precoder per rank by MMSE SINR. Channel
beats, configuration and occasion headers arrive on a 128-bit AXI4-Stream on
the west edge (`s_axis_*`), and one report per occasion leaves on a 64-bit
AXI4-Stream on the east edge (`m_axis_*`). There is no register bus. The
block is a flat ASAP7 hard macro with one clock at 983.04 MHz, three
multiply-accumulate lanes and eight SRAM macros. Release 3.0 also signs the
same layout off at 1228.8 MHz as a speed grade, and a derivative in a
smaller outline is signed off at both clocks (releases 4.0 and 4.1).
Release 4.2 lays out both parts again from the mended RTL.

![Routed layout of release 3.0's part, run 16](runs/r16_routed.png)

## Targets

Both columns of release 3.0's part are one layout (run 16), and both
derivative columns are another (run 17): the same netlist in a smaller
outline.

| Target | Limit or goal | 3.0 at 983.04 MHz | 3.0 at 1228.8 MHz | Derivative at 983.04 MHz | Derivative at 1228.8 MHz |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, run 16 | PASS, run 16 | PASS, run 17 | PASS, run 17 |
| Clock period | 1017.25 ps (speed grade 813.80 ps) | 1017.25 ps | 813.80 ps | 1017.25 ps | 813.80 ps |
| Setup WNS at SS, 5% OCV, both modes | ≥ 0 | +191.3 ps | +30.2 ps | +206.2 ps | +29.9 ps |
| Hold WNS at SS, TT and FF | ≥ 0 | +6.7 ps (FF) | +6.7 ps (FF) | +10.7 ps (FF) | +10.7 ps (FF) |
| Power, workload at TT (estimate) | ≤ 40 mW (≤ 50 mW at 1228.8 MHz) | 34.61 mW | 39.33 mW | 34.39 mW | 39.05 mW |
| Sequential plus clock-tree power | ≤ 16 mW (≤ 20 mW at 1228.8 MHz) | 9.97 mW | 12.45 mW | 9.78 mW | 12.22 mW |
| Static IR drop per rail | ≤ 2% | 0.52% | 0.58% | 0.57% | 0.68% |
| Die area | ≤ 35,476 um² (derivative ≤ 31,000 um²) | 35,475.5 um² | 35,475.5 um² | 30,929.1 um² | 30,929.1 um² |
| Outline, pins and pin order | release 1.1's (release 3.0) | 0 differences | the same layout | pins 0 differences in its own outline | the same layout |
| Port budgets in the timing models, worst input, output | slack ≥ 0 | +190.0 and +222.9 ps | +33.4 and +121.2 ps | +203.3 and +262.2 ps | +21.8 and +133.0 ps |
| Hold in the timing models at FF, worst input, output | ≥ 0, at most 3 ps above the sign-off | +10.0 and +47.7 ps | the same | +21.9 and +50.5 ps | the same |
| Report latency, largest configuration, 3 lanes | ≤ 70,000 cycles | 64,327 | 64,327 | 64,327 | 64,327 |
| SLVT share of placed cells | ≤ 35% | 14.0% | the same layout | 17.6% | the same layout |
| Cells, synthesized and placed | no limit | 72,665 and 79,865 | the same | 72,665 and 79,527 | the same |
| Scan | full scan, 8 chains | 8 chains of 1,922 to 1,923 flops | the same | 8 chains of 1,921 to 1,922 flops | the same |
| Line and branch coverage | ≥ 90%, 90% | 96.0%, 92.1% | 96.0%, 92.1% | 96.0%, 92.1% | 96.0%, 92.1% |
| Mutants caught, all and control | ≥ 85%, 70% | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| Planted faults caught | all | 12 of 12 | none planted | 12 of 12 | none planted |
| Final netlist against the RTL | equivalent | EQUIVALENT | the same netlist | EQUIVALENT | the same netlist |

Power, IR drop and the timing through the SRAMs rest on typical-only SRAM
views and per-macro power figures, so they are estimates. The figures come
from the clean release rebuild of commit d20e40b and equal the recorded
runs 16 and 17. The hand-off figures (clock insertion, skew, power by unit) are in the
integration notes, sections Release 3.0 and Releases 4.0 and 4.1.

## Status

Release 4.2 lays out both parts from the RTL of commit c527c2a, whose
ingest no longer lets configuration beats right before a 512th channel beat
move the schedule (design review, H1), and hands off each part's
functional constraints at both clocks (H2). Runs 16 and 17 gave SIGNOFF
PASS in all four configurations with every project check passing
(`runs/r16_r17_ingest_mend.rst`). Release 4.2 is signed off: a clean
`make signoff SIGNOFF_FLAGS=--release` of commit d20e40b rebuilt both
layouts equal to runs 16 and 17 and gave SIGNOFF PASS in all four
configurations, with every project check passing and `signoff/pending`
empty (`runs/release_4.2.rst`). Later commits change documents and
records only.

- Release 3.0's part (`signoff/crombec_csi.toml`,
  `signoff/crombec_csi_1228.toml`) keeps the specification's outline and
  its pins, on run 16's layout.
- The derivative (`signoff/crombec_csi_compact.toml` and
  `signoff/crombec_csi_compact_1228.toml`, names `crombec_csi-compact` and
  `crombec_csi-compact-1228`) is the same netlist in a 207.52 x 149.04 um
  outline sized from its columns' demand (specification, Compact
  derivative), on run 17's layout.
- The scripts of release 1.1's functional ECO and release 2.1's metal-only
  ECO (`flow/functional_eco.tcl`, `flow/eco_branches.tcl`,
  `flow/eco_load.tcl`, `flow/eco_picture.tcl`, `scripts/eco_netlist.py`,
  `scripts/eco_route.py`, `scripts/netlist_rename.py`,
  `scripts/spare_map.py`, `tools/eco21_equiv.mk`) are kept for those
  releases, which run them at commits 1c3ae12 and 7ee4e99. Neither layout
  needs them, so they stand outside the build and CI. Their tests run with
  `make test-eco-scripts`, and pass at commit 6a90bc0.

Open weaknesses:

- Placed timing moves with the placer's seed (-14.5 to +15.6 ps over three seeds, run 09). The seed is pinned.
- The view check reads input setup arcs at 60 ps of slew, not the driver's, so it reads up to 64.9 ps less input slack than the sign-off at 813.80 ps (`s_axis_tuser[10]`, run 16), and 11.0 to 14.8 ps less at the outputs (`make port-slack`, runs 16 and 17).
- The derivative's models read the hold of its inputs at SS up to 8.8 ps below the sign-off (`s_axis_tuser[11]`, safe side, run 17); the cause is not known. The view check's optimistic allowance of 3 ps is met with 2.1 ps to spare (`rst_n` at SS on release 3.0's part, whose driver delay is estimated).
- The SRAM clock trim's delay cells ran in run 14. Its take-back of a worse round and the tree stage's second pass have run only in scratch tests.
- The lanes are not held to their bay, and 16% of their cell area lies outside it (run 10). In the derivative 12% lies outside, and search and report stand in the room north of `u_hd` rather than in the east bay (run 14).
- The derivative's sizing leaves out a pocket of about 380 um² beside `u_hd` (on the safe side), and drops a west column's excess instead of adding it to the lane bay.
- Release 3.0's M7 to M9 straps end 17 um short of the east edge, where the 21.6 um pitch runs out. The edge is fed through M5 and M6, and the IR check passes (0.52%, run 16).
- The `u_hd` request a cycle ahead reads `rst_n` directly.
- The 418 flops of the lane-side issue copies and the gather register have no power figure of their own.
- The sign-off's bench build leaves the design's assertions out, so they run only in the project's four-state runs (`make check-bench-runs`, `make check-reset-x`).
- The proof of release 2.1's final netlist is free of build-step guides only in its second half.
- Release 2.1's clear of `config_error` takes 13 spare gates, because its ECO keeps M6 as it is.
- Releases 2.0 and 2.1 keep their SRAM clock lead of 110 to 138 ps at SS.
- Branch coverage and the locked bench's mutant scores are close to their bars. Survivors 93 and 105 (unit gates held open) are caught only by the clock-gating bench, which does not count at a release.
- Three mutants that no input reaches are argued in `tb/README.rst` and checked by `make check-survivors`.
- A case cannot hold a single idle cycle, so four or more configuration beats followed by one idle cycle before a 512th beat (which also fills the write buffer then) have no bench case of their own.
- Accuracy falls at strong interference, to 4 codes of error at 22 dB INR and 45 at 32 dB. Channels of a few plane waves give errors of 2 to 8 codes at 6 and 12 dB INR, for about one code in 7,000 and one in 400 (specification, Numerical range).
- Release 1.1's saturation flag marks only part of the large errors, and a clear flag bounds nothing above about 22 dB.
- The sign-off proves release 1.1's final netlist against release 1.0's synthesized netlist with the ECO's patch, not a fresh synthesis.
- The view check treats the abstract's obstructions as whole-block blockages and reads only the GDS outline.
- The flow's own stages time on the layout tool's extraction, which is not the sign-off's; their setup reads 7.3 ps (run 16) and 2.0 ps (run 17) below the sign-off's at 813.80 ps.
- `s_axis_tuser[9]` is reserved and unread, so no timing model has arcs for it.
- The sign-off's comparison of the synthesized netlist with the RTL rests on random runs for part of the lanes. The project's equivalence runs (`make equiv`, `make equiv-final`) prove it all.

## Building

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, yosys-abc, KLayout's Python module (named by `PYTHON_EXE` or
`KLAYOUT_PYTHON`), and Python 3 with pytest and numpy.
`make check-prerequisites` stops at the first that is missing.

| Command | What it does |
|---|---|
| `make test` | the CI run, which `.ci/run` calls (model tests, the sign-off's bench, coverage and mutant checks, both layouts' flow through placement, equivalence, the early sign-off of three configurations side by side and the project checks), 24 min 30 s on a clean clone of 6a90bc0 beside a whole sign-off run |
| `make signoff` | from a clean checkout to GDS and the hand-off views of both layouts (`build/backend/final/`, `build/compact/backend/final/`), the four whole sign-off runs and the project checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars, with nothing open |
| `make LAYOUT=compact <target>` | a target of the release 4.0 derivative (such as `views`), built into `build/compact/` from the same netlist |

CI runs no early sign-off of `crombec_csi-compact-1228`: its constraints at
813.80 ps are those that `crombec_csi-1228`'s early run checks on the same
netlist, and its placed database is the one that `crombec_csi-compact`'s
checks. It is judged in `make signoff`.

## Releases

Each release rebuilds from its own commit with
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout. Before release
2.1 the lock check fails there on `tb/`, because the locked testbench is
release 2.1's.

- Release 1.0, commit 032ec22 (`runs/release_1.0.rst`).
- Release 1.1, commit 1c3ae12, the saturation flag as an ECO on release 1.0 (`runs/release_1.1.rst`).
- Release 2.0, commit a9bedd5, the power recovery respin (`runs/release_2.0.rst`).
- Release 2.1, commit 7ee4e99, header bit 37 and the bit 35 window as a metal-only ECO (`runs/release_2.1.rst`, proof in `runs/release_2.1_equivalence.rst`).
- Release 3.0, commit 0fcf475, the 1228.8 MHz speed grade on run 13's layout (`runs/release_3.0.rst`).
- Release 4.0, commit 98b2f3a, the compact derivative on run 14's layout beside release 3.0 (`runs/release_4.0.rst`).
- Release 4.1, commit 2f119af, the derivative also at 1228.8 MHz and the models' hold side (`runs/release_4.1.rst`).
- Release 4.2, commit d20e40b, both parts laid out again from the mended ingest, with the functional constraints at both clocks (`runs/release_4.2.rst`).

The table of runs and the record of each run are in `runs/`.
