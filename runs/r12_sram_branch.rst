Runs 12 and 13: the SRAM clock branch and the routed trim
=========================================================

Runs 07 and 10 routed the SRAM clock pins 110 to 139 ps ahead of the mean
register arrival at SS, against the 40 ps that placement plans for. The tree
stage took the mean before it connected the SRAM taps, timed it halfway
between early and late, and put every tap on the clock port's own net, whose
added load slowed the root buffer and with it every register. Runs 12 and 13
rebuild the stage at that cause and add a trim of the taps on the routed
database. Both start from the trial netlist of run 10; the RTL is unchanged.

The branch
----------

The SRAMs now hang on a branch of their own. One trunk buffer (BUFx16f)
beside the root takes its clock from the root buffer's output, so the
register nets gain one pin in all. It feeds one group buffer for each group
of SRAMs (west: ``u_pc0``, ``u_pc1``, ``u_hd``; north: ``u_bd``, ``u_ld0``,
``u_ld2``; south: ``u_ld1``, ``u_ld3``), placed halfway from the root to
the group's gates, and each group buffer feeds a tap beside each SRAM gate's
clock pin. The stage legalizes the register tree and routes it globally
before it reads the mean register arrival, late against late at SS, then
chooses the group and tap sizes and reads the mean again, with the skew and
the port registers' distance from the mean, until it moves by less than
5 ps (one pass in both runs).

Five trials on scratch copies of the tree stage decided the shape:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SRAM lead at SS (ps)
     - What it showed
   * - 1
     - trunk, group buffer at each group's centre, ICGx2 gates
     - -23.5 to -1.4, estimate
     - the SRAM gate (85 ps into the macro's 25 fF, 118 ps of slew) and one
       stage too many make the branch late
   * - 2
     - ICGx5 gates, a repeater on each arm
     - 8.2 to 24.6, estimate
     - the gate takes 52 ps with 51 ps of slew; still a stage too many
   * - 3
     - no repeater, group buffer halfway
     - 37.9 to 43.4 estimate, 63.1 to 74.4 routed
     - routed leads far from the estimate
   * - 4
     - arrivals on global routes in place of placement estimates
     - 37.4 to 44.9 estimate, 63.0 to 75.1 routed
     - as trial 3: the fault is in the routed reading
   * - 5
     - branch nets no longer named as instances
     - 37.4 to 44.9 estimate, 36.0 to 41.5 routed
     - estimate and routed figure agree within 6 ps

Trials 3 and 4 named each group buffer and its output net alike
(``sram_clock_north``). Parasitics name a net's inner nodes ``NET:N``, and
the readers took these for pins of the instance of that name and dropped
them:

::

    [WARNING STA-1652] .../crombec_csi.spef line 167008, pin sram_clock_north:29 not found.

The clock check then timed the branch with most of its wire missing, 27 to
34 ps early, and the sign-off would have done the same. Instances are now
named ``sram_trunk_0`` and ``sram_group_*``, and the stage says why.

Run 12 (commit 8fb3d9b) also gave placement the gate's measured 52 ps in
place of release 2.0's 85 ps, so the SRAM gates' enables are now judged at
placement 92 ps early rather than 125.

The trim
--------

The tree stage's choice, one tree level and a buffer size, lands within a
few ps of 40 at best. The trim stage (``flow/clock_trim.tcl``, between
routing and the ECO) takes the eight taps on the routed database, reads
extracted arrivals, and picks for each tap a size and threshold voltage,
with a buffer between tap and gate as a delay cell where no size reaches.
Each round is routed and extracted again, and a round that measures worse
is taken back. Run 12's first version judged sizes on extracted wires that
a trial had replaced with estimates, so its round made the spread wider
(33.9 to 42.5 ps); run 13's version restores every trial, and:

::

    clock trim: round 1 measured 39.1 38.1 39.6 40.2 39.6 39.0 40.5 41.5 ps, error 8.1 ps2, 0 router violations
    clock trim: error 206.8 ps2 before, 8.1 ps2 after, worst lead miss 1.9 ps

Forced to a 22 ps lead in a scratch copy, the same stage put delay cells
behind five taps and ended within 2.3 ps of 22, legal and with no router
violation. The HB hold cells take 34 to 41 ps at SS, too coarse for a trim,
so the delay cells are small LVT and SLVT buffers of 15 to 24 ps.

Port views
----------

Run 10's view check missed at ``s_axis_tuser[11]`` and ``s_axis_tvalid``
for three reasons, none of them in the RTL. The BUFx4 that the constraints
put on ``clk`` drove the root buffer and the eight SRAM taps (56 fF) and
took 82 ps of the insertion; the layout tool left the OCV derates out of
the models' clock tree paths only; and the check added the model's longest
clock tree path to input arcs where the budgets count from the mean. The
hand-off insertion is now measured at the ``clk`` pin without a driver
(``crombec_csi_clock.json``), the models' clock tree paths carry the
derates and equal that file within 2 ps at SS, TT and FF, and the check
counts every budget from the mean register insertion (220.6 ps at SS).
With run 13's tree the driver takes 21.6 ps at SS, and every port passes
at both periods:

::

    check arcs func_SS: PASS 227 ports used (s_axis_tuser[9] drives no cell; scan_en held at 0); clock tree paths
      156.5 to 234.6 ps against 156.5 to 234.6; mean insertion 220.6 ps; at 813.8 ps worst input s_axis_tuser[10]:
      271.8 + 460.0 of 783.8 ps, slack 52.0; at 813.8 ps worst output m_axis_tdata[3]: 213.8 + 410.0 of 783.8 ps,
      slack 160.0; at 1017.25 ps worst input rst_n: 263.3 + 508.6 of 987.2 ps, slack 215.4

Port by port against the speed grade's sign-off run (``make port-slack``),
the view check reads less slack than the sign-off at every input and about
as much at the outputs, 224 of 226 ports within the ``clk`` driver's delay
of 14.8 to 17.6 ps:

::

    port                 dir     sign-off      view  view-so  driver
    s_axis_tuser[10]     input       67.4      52.0    -15.4       -  beyond the clock driver's delay
    s_axis_tdata[16]     input       66.3      53.3    -13.0       -
    s_axis_tvalid        input       72.3      60.5    -11.8       -
    s_axis_tuser[11]     input      112.8      67.4    -45.4       -  beyond the clock driver's delay
    226 ports, view less sign-off -45.4 to 10.6 ps; 2 beyond the clock driver's delay
    clk driver in the sign-off's paths: 17.6 ps in the launch clock, 14.8 ps in the capture clock

The two outliers are on the view check's safe side. ``s_axis_tuser[10]``
is 0.6 ps past the capture clock's driver delay and within the launch
clock's; the check reads input arcs at 60 ps of slew where the BUFx4 gives
13.4 ps, which costs 12 ps on these ports. The sign-off's table keeps one
path per endpoint, and ``config_beat``'s worst path starts at
``s_axis_tuser[10]``, so the table's figure for ``s_axis_tuser[11]``
(112.8 ps, into ``beat_user[11]``) is not that port's worst path, while
the model's arc holds its path into ``config_beat``. Since every port
passes at both periods, no RTL change was made (review row C4).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (87b04d9)
     - Run 13 (a08b561)
   * - tree stage's mean register arrival at SS
     - 241.7 ps, placement estimate, mid
     - 261.2 ps, global route, late
   * - SRAM lead at SS, tree stage's estimate
     - -4.9 to +21.7 ps
     - 40.3 to 42.9 ps
   * - SRAM lead at SS, routed, before the trim
     - 118 to 139 ps
     - 33.9 to 36.7 ps
   * - SRAM lead at SS, routed, after the trim
     - no trim
     - 38.1 to 41.5 ps
   * - register skew at SS, clock check
     - 39.7 ps
     - 30.5 ps
   * - hold buffers (at SRAM inputs)
     - 2,673 (0)
     - 2,226 (97)
   * - flow's own WNS at SS; hold at FF and SS (ps)
     - +22.7; +8.9 and +26.7
     - +17.4; +6.6 and +23.7
   * - sign-off slack at 813.80 ps: setup, hold
     - +27.9, +8.3 ps
     - +23.5, +7.7 ps
   * - sign-off slack at 1,017.25 ps: setup, hold
     - +196.1, +8.3 ps
     - +213.2, +7.7 ps
   * - sign-off clock skew, port skew at SS
     - 34.1, 16.9 ps
     - 29.3, 14.9 ps
   * - cells
     - 79,457
     - 78,883

The run 12 and 13 rows of the sign-off come from ``signoff run --only
slack,clocks,electrical`` of each configuration on run 12's layout, which
run 13 repeats but for the eight taps. The mean register arrival fell by
about 100 ps at SS (345.7 to 242.2 ps at SS, clock check) once the taps
left the port net, and the SRAM lead's early launch now costs 97 hold
buffers at SRAM inputs, against none with the old 120 ps lead.

Not checked here: the tree stage's loop never needed a second pass, so
only the first is seen working; the trim's take-back path ran only in a
scratch test that refused a round by hand.
