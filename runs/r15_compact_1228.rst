Run 15: the derivative at 1228.8 MHz
====================================

Run 15 signs off run 14's layout of the compact derivative at 813.80 ps, by
the configuration ``signoff/crombec_csi_compact_1228.toml`` (name
``crombec_csi-compact-1228``). It takes the derivative's DEF, GDS and
outline goal, and the speed grade's goals and ``workload`` run of
``crombec_csi-1228``. The layout is the one that release 4.0 signed off at
983.04 MHz, unchanged (``runs/r14_routed.png``), since the first run at
813.80 ps met every check.

First run
---------

The first whole run on run 14's database failed only the record check,
because ``runs/signoff.csv`` had no row of the new name yet::

    PASS  slack        36 of 36 items passed, 246 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL crombec_csi-compact-1228 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second run, with ``--record``, wrote that row and passed (below). Both
runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative at 1,017.25 ps (run 14)
     - Derivative at 813.80 ps (run 15)
     - Release 3.0 at 813.80 ps (run 13)
   * - setup WNS, functional mode at SS
     - +196.7 ps
     - +19.2 ps
     - +23.5 ps
   * - hold WNS (FF)
     - +8.7 ps
     - +8.7 ps
     - +7.7 ps
   * - power, ``workload`` at TT
     - 34.81 mW
     - 39.59 mW
     - 39.21 mW
   * - sequential plus clock tree
     - 10.03 mW
     - 12.53 mW
     - 12.33 mW
   * - static IR drop, worst rail
     - 0.51%
     - 0.57%
     - 0.59%
   * - port skew
     - 14.7 ps
     - 14.7 ps
     - 14.9 ps

The flow's own timing read +13.4 ps at 813.80 ps on the final database,
5.8 ps below the sign-off's +19.2 ps. Release 3.0's layout read +17.4 ps in
the flow and +23.5 ps in the sign-off, so the flow stays on the pessimistic
side by about 6 ps on both layouts. The ECO stage had no miss to act on, and
no ECO input of the derivative's own was needed. The derivative's
983.04 MHz figures therefore stay those of run 14.

Ports
-----

The two ports that the plan named keep more margin in the sign-off than
their used figures in the models suggest::

    slack  max  setup  0  0.032022  u_ingest.config_beat$_DFFE_PP_/D       s_axis_tuser[11]
    slack  max  setup  0  0.050485  u_report.m_axis_tdata[31]$_DFFE_PP_/D  m_axis_tready

``make LAYOUT=compact check-views port-slack`` sets the view check's slack at
813.80 ps beside the sign-off's, port by port (functional mode at SS), on
the views as rebuilt below::

    port                 dir     sign-off      view  view-so  driver
    s_axis_tuser[11]     input       32.0      16.4    -15.6       -  beyond the clock driver's delay
    m_axis_tready        input       50.5      41.3     -9.2       -
    s_axis_tdata[49]     input       59.2      50.0     -9.2       -
    s_axis_tdata[47]     input       59.7      50.4     -9.2       -
    s_axis_tvalid        input       64.2      52.6    -11.6       -
    226 ports, view less sign-off -27.6 to 3.4 ps; 0 with no sign-off slack of their own (no endpoint's worst path starts at them); 5 beyond the clock driver's delay
    clk driver in the sign-off's paths: 17.4 ps in the launch clock, 14.8 ps in the capture clock

Every stream input reads 8.8 to 27.6 ps less slack in the models than in
the sign-off, and every output 10.3 to 12.4 ps less, so the models are the
safe side there. Only ``rst_n`` reads more (3.4 ps), within the clock
port's driver. The view check passes at both periods: at 813.80 ps the worst
input keeps 16.4 ps and the worst output 130.8 ps (``m_axis_tdata[4]``), at
1,017.25 ps 187.1 ps (``scan_in[5]``) and 283.6 ps (``scan_out[3]``).

Clock
-----

The insertion does not depend on the period. ``make LAYOUT=compact
check-clock`` passes, here on the rebuilt hand-off parasitics (below)::

    func FF: SRAM-input hold slack at least 10.7 ps (u_pc1.g_pc.u_macro/wd_in[51], 905 of 909 inputs timed), hold buffers 65 at SRAM inputs of 2598 in all
    func SS without driver: registers 15372 of 15372 measured, SRAMs 8 of 8, insertion 226.0 to 252.4 ps (mean 240.2), skew 26.3 ps, earliest early arrival 192.3 ps, SRAM lead 34.8 to 39.8 ps on the mean
    CHECK clock PASS skew at most 26.9 ps, clock slew at most 76.1 ps, SRAM lead 34.8 to 39.7 ps at func SS

Views
-----

The derivative's hand-off adds ``crombec_csi_func_1228.sdc`` at 813.80 ps
beside ``crombec_csi_func.sdc`` at 1,017.25 ps. The models serve both
clocks. A functional FF model written in a scratch session with the
period set to 1,017.25 ps differed from the built one (written at
813.80 ps) in two lines only, its minimum period (474.28589 against
474.28583 ps).

The view check's new hold side (specification of the check in the
integration notes, Hand-off views) first failed on both layouts, and
showed two faults of the views:

- The model writer leaves the OCV derates out of both clock-to-output
  groups of every output, so the models gave 9 to 28 ps more output hold
  slack at SS than the sign-off. The view stage now scales them, as it
  already scaled the clock tree paths.
- The layout tool's extraction is not the sign-off's (84,051 nets against
  84,082). On its SPEF the derated models still read up to 6.2 ps more
  output hold slack than the sign-off (``m_axis_tdata[11]`` at SS), and
  sixteen ports a corner missed a 3 ps allowance. Giving the cuts the kit's
  via resistance changed that SPEF only in the order of its coupling
  entries. Models written in a scratch session on the sign-off's own SPEF
  agreed within 1.7 ps at every output. The hand-off's SPEF is now
  extracted from the final DEF by OpenROAD, as the sign-off extracts it,
  and it equals the sign-off's SPEF line for line below the header.

On the rebuilt views, sign-off less model, after the input driver::

    check hold func_SS against signoff-1228: PASS 226 ports against build/compact/signoff-1228; inputs sign-off less model 2.2 (scan_in[2]) to 17.2 ps (rst_n); outputs sign-off less model -1.0 (scan_out[2]) to 1.4 ps (scan_out[1]); 0 without a sign-off slack of their own
    check hold func_FF against signoff-1228: PASS 226 ports against build/compact/signoff-1228; inputs sign-off less model 0.7 (scan_in[3]) to 7.7 ps (s_axis_tuser[10]); outputs sign-off less model 0.3 (scan_out[7]) to 1.5 ps (scan_out[1]); 0 without a sign-off slack of their own

.. list-table:: Sign-off less model hold slack after the input driver, functional mode
   :header-rows: 1

   * - Layout, corner
     - Most optimistic model
     - Most pessimistic model
   * - release 3.0, SS
     - -1.1 ps (``rst_n``)
     - +11.2 ps (``s_axis_tuser[11]``)
   * - release 3.0, FF
     - -0.5 ps (``rst_n``)
     - +6.2 ps (``s_axis_tuser[11]``)
   * - derivative, SS
     - -1.0 ps (``scan_out[2]``)
     - +14.0 ps (``s_axis_tuser[10]``)
   * - derivative, FF
     - -2.7 ps (``rst_n``)
     - +6.8 ps (``s_axis_tuser[10]``)

Every port other than ``s_axis_tuser[10]`` and ``[11]`` lies within 2.0 ps
on the pessimistic side. The sign-off's worst hold path from
``s_axis_tuser[11]`` at SS, read in a scratch timing session on its own
parasitics, has no reconvergence credit and captures at
``u_ingest.skid_user[11]`` through two hold buffers, and the model's hold
constraint is still about 7 ps above it. The cause was not found, and the
check allows 16 ps of pessimism. A model with one input hold arc 5 ps
optimistic fails the check, as does one with an output's shortest
clock-to-output 5 ps long (``tests/test_check_views.py``).

The rebuilt views move the hand-off figures a little on both layouts. At
SS the derivative's mean insertion is 240.2 ps (240.5 before) and its SRAM
lead 34.8 to 39.8 ps (39.1 to 41.1), and the FF SRAM inputs keep 10.7 ps
of hold slack (12.0). The outputs now use about 20 ps more of their
budgets. Both final DEFs are unchanged (the derivative's SHA-256 begins
b1833a8d, release 3.0's 6207b7a6).

Not run
-------

The tree stage's second pass and the trim's take-back still ran only in
scratch tests. The layout was not changed, so no new placement, routing or
picture was made for this run.
