Runs 16 and 17: both parts from the mended ingest
=================================================

Runs 16 and 17 lay out release 3.0's part and the compact derivative again
from the RTL of commit c527c2a, whose ingest holds ``s_axis_tready`` low
while a configuration beat waits for the full write buffer (design review,
H1). The flow, constraints, settings, seed and outlines are those of runs
13 and 14. Both runs also hand off the functional constraints at both
clocks (H2). Each layout was signed off at both of its clocks with
``--record`` from ``make signoff SIGNOFF_FLAGS=--record`` at commit
6a90bc0, and every project check passed.

Cause
-----

The bench case ``config_to_end`` sends three configuration beats, a whole
packet, 33 beats of a 34-beat packet and a 33-beat packet right before the
512th channel beat of four occasions. On release 4.1's RTL every occasion
came out a cycle late::

    BENCH FAIL: occasion 0: report latency 6836 cycles, the model gives 6835 (test config_to_end, edge 88418)

The third configuration beat of a run finds the write buffer full and
stays in the beat register, but ``s_axis_tready`` came from the skid buffer
alone, so the port took the 512th beat into the skid buffer behind it. The
mended ready register also goes low when the next cycle's beat register
holds a configuration beat and the next cycle's buffer count is two. With
it the case equals the model at three to six lanes, and the planted fault
``config_beat_ready`` (the old ready) fails the bench in both 983.04 MHz
sign-off runs (faults 12 of 12).

The change puts the beat type on a new path from ``s_axis_tuser[11:10]``
to the ready register. It is now the worst input path of release 3.0's
part at 813.80 ps, with more margin than release 3.0's worst input had::

    slack  max  setup  0  0.040237  u_ingest.s_axis_tready$_SDFF_PP0_/D  s_axis_tuser[11]
    slack  max  setup  0  0.062032  u_ingest.config_beat$_DFF_P_/D       s_axis_tuser[11]

Every gate enable still comes from a register (57 of 57 on both final
netlists).

Results
-------

Synthesis gave 72,665 cells against 72,424. Placement read -5.2 ps at
813.80 ps on release 3.0's outline (+0.4 ps in run 13) and -9.0 ps on the
derivative's (+17.6 ps in run 14). The tree's repair and the routing stages
recovered both, and the ECO stage had nothing to repair on either layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 16
     - Run 14 / 15
     - Run 17
   * - flow's setup WNS at 813.80 ps, final database
     - +17.4 ps
     - +22.9 ps
     - +13.4 ps
     - +27.9 ps
   * - setup WNS at 1,017.25 ps (sign-off, SS)
     - +213.2 ps
     - +191.3 ps
     - +196.7 ps
     - +206.2 ps
   * - setup WNS at 813.80 ps (sign-off, SS)
     - +23.5 ps
     - +30.2 ps
     - +19.2 ps
     - +29.9 ps
   * - hold WNS (sign-off, FF)
     - +7.7 ps
     - +6.7 ps
     - +8.7 ps
     - +10.7 ps
   * - power at 983.04 / 1228.8 MHz
     - 34.51 / 39.21 mW
     - 34.61 / 39.33 mW
     - 34.81 / 39.59 mW
     - 34.39 / 39.05 mW
   * - sequential plus clock tree at 983.04 / 1228.8 MHz
     - 9.87 / 12.33 mW
     - 9.97 / 12.45 mW
     - 10.03 / 12.53 mW
     - 9.78 / 12.22 mW
   * - static IR drop at 983.04 / 1228.8 MHz
     - 0.53 / 0.59%
     - 0.52 / 0.58%
     - 0.51 / 0.57%
     - 0.57 / 0.68%
   * - placed cells
     - 79,018
     - 79,865
     - 79,431
     - 79,527
   * - hold buffers, at SRAM inputs
     - 2,226, 97
     - 2,847, 126
     - not recorded, 65
     - 2,836, 96
   * - SLVT share
     - 14.5%
     - 14.0%
     - 15.4%
     - 17.6%

Run 16's figures at 983.04 MHz are those of ``crombec_csi`` (29 passed,
faults 12 of 12), and at 1228.8 MHz those of ``crombec_csi-1228`` (28
passed). Run 17's are those of ``crombec_csi-compact`` and
``crombec_csi-compact-1228``. The recorded lines::

    SIGNOFF PASS crombec_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS crombec_csi-1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS crombec_csi-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS crombec_csi-compact-1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the derivative the new input path is the worst path of the whole block
at 813.80 ps (+29.9 ps, against +19.2 ps for run 15's worst path), and the
models give it 21.8 ps. Both layouts took about 600 more hold buffers than
runs 13 and 14 with the same hold margins. We did not look for the cause,
since hold passes at every corner.

The project checks passed on both layouts: clock (skew at most 29.6 and
35.5 ps at SS, SRAM lead 37.5 to 40.4 and 36.5 to 42.7 ps), views at both
periods with the hold comparison against both sign-off runs of each
layout, the functional constraints at 1,017.25 and 813.80 ps, Vt mix, scan
shift, gate enables, abstract (0 differences against release 1.1's on run
16), the floorplan check, and the final netlists EQUIVALENT to the RTL.

Hand-off constraints
--------------------

The view check's new period part was seen to fail on release 3.0's views
rebuilt from commit 3dfb2eb (release 4.1)::

    check sdc func period: FAIL
      clock period 813.8 ps, where 1017.25 ps is due

On runs 16 and 17 it passes on both layouts::

    check sdc func period: PASS clock period 1017.25 ps
    check sdc func_1228 period: PASS clock period 813.8 ps

Not run
-------

The clean release rebuild of both layouts under the release bars had not
run when these runs were recorded. The layout pictures are
``runs/r16_routed.png`` and ``runs/r17_routed.png``.
