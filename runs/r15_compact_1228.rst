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
813.80 ps beside the sign-off's, port by port (functional mode at SS)::

    port                 dir     sign-off      view  view-so  driver
    s_axis_tuser[11]     input       32.0      14.1    -17.9       -  beyond the clock driver's delay
    m_axis_tready        input       50.5      40.8     -9.7       -
    s_axis_tdata[49]     input       59.2      47.3    -11.9       -
    s_axis_tdata[47]     input       59.7      48.3    -11.4       -
    s_axis_tvalid        input       64.2      50.2    -14.0       -
    226 ports, view less sign-off -30.3 to 14.2 ps; 0 with no sign-off slack of their own (no endpoint's worst path starts at them); 7 beyond the clock driver's delay
    clk driver in the sign-off's paths: 17.4 ps in the launch clock, 14.8 ps in the capture clock

Every input reads 9.7 to 30.3 ps less slack in the models than in the
sign-off, so the models are the safe side there. The seven ports marked
are inputs on that side. Outputs read up to 14.2 ps more in the models,
within the 14.8 ps of the clock port's driver that the sign-off counts and
the models leave out. The view check passes at both periods: at 813.80 ps
the worst input keeps 14.1 ps and the worst output 148.1 ps
(``m_axis_tdata[11]``).

Clock
-----

The insertion does not depend on the period, and ``make LAYOUT=compact
check-clock`` passes on the same database as in run 14::

    func FF: SRAM-input hold slack at least 12.0 ps (u_pc1.g_pc.u_macro/wd_in[51], 905 of 909 inputs timed), hold buffers 65 at SRAM inputs of 2598 in all
    func SS without driver: registers 15372 of 15372 measured, SRAMs 8 of 8, insertion 226.0 to 252.7 ps (mean 240.5), skew 26.6 ps, earliest early arrival 192.3 ps, SRAM lead 39.1 to 41.1 ps on the mean
    CHECK clock PASS skew at most 26.8 ps, clock slew at most 75.7 ps, SRAM lead 39.1 to 41.1 ps at func SS

Views
-----

The derivative's hand-off adds ``crombec_csi_func_1228.sdc`` at 813.80 ps
beside ``crombec_csi_func.sdc`` at 1,017.25 ps. The models serve both
clocks. A functional FF model written in a scratch session with the
period set to 1,017.25 ps differed from the built one (written at
813.80 ps) in two lines only, its minimum period (474.28589 against
474.28583 ps).

Not run
-------

The tree stage's second pass and the trim's take-back still ran only in
scratch tests. The layout was not changed, so no new placement, routing or
picture was made for this run.
