Run 03: clock tree, routing and the first whole sign-off
========================================================

The placed database of run 02 went through the clock tree, routing, the ECO
stage and the final export, and then through one whole run of the sign-off
command in both modes at SS, TT and FF.

Clock tree
----------

The tree has 373 LVT buffers. The eight SRAM clock pins were taken off
before the tree was built and hung on it about 40 ps ahead of the mean
register arrival (238.2 ps at SS)::

    clock tree: mean register arrival 238.2 ps at SS, SRAM target 198.2 ps
    clock tree: u_bd.g_bd.u_macro/clk from clknet_2_0_0_clk by BUFx16f_ASAP7_75t_L at 202.7 ps, 35.4 ps ahead
    hold buffers: 4456 in all, 0 at SRAM inputs, budget 4500

No SRAM input needed a hold buffer, against the review's budget of 4,500
(DR12). The 4,456 hold buffers sit on register-to-register paths, most of
them on scan paths between neighbouring flops. After the tree the first
repair brought setup at SS from -4.95 to +29.0 ps and hold at FF from
-40.2 to +6.2 ps. The project's clock check on the final layout gives:

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Insertion (ps)
     - Skew (ps)
     - SRAM pins ahead of the mean (ps)
     - Worst clock slew (ps)
   * - SS
     - 238.8 to 277.5
     - 38.7
     - 64.3 to 75.6
     - 74.1
   * - TT
     - 176.0 to 205.4
     - 29.3
     - 46.7 to 56.3
     - 58.7
   * - FF
     - 140.1 to 165.4
     - 25.3
     - 36.9 to 46.3
     - 52.7

In shift mode the timer passes no edge through a clock gate whose test
enable is held high, so the check sees 5,581 of the 13,819 registers there.
The sign-off command times all of them.

Routing
-------

Signals use M2 to M7. Global routing reached no overflow after its extra
iterations, with the tightest gcell at 97% in the lane bay, and the
detailed router left no violation. Port buffers (BUFx2) were added at every
switching port after the first sign-off slack check reported 56 ports
without one.

::

    Total wire length = 560646 um.
    progress: 00:12 final      wns_ss 31.85 tns_ss 0.0 hold_ff 5.09 hold_ss 18.10 overflow 0 drc 0 cells 75701

Sign-off
--------

The first whole run (commit b8c41ad) passed every check but two. The
structure check found the reserved ``s_axis_tuser[9]`` unread, which the
interface intends, so it is now listed under ``[[allow]]`` with that
reason. The record check failed because ``runs/signoff.csv`` did not exist.
The second run, with ``--record`` on the same layout (commit f00868c),
passed::

    PASS  slack        36 of 36 items passed, 229 s
    PASS  clocks       10 of 10 items passed, 570 s
    PASS  routing      6 of 6 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 677 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  ir           2 of 2 items passed, 882 s
    SIGNOFF PASS crombec_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func SS
     - func TT
     - func FF
     - shift SS
   * - setup slack (ps)
     - +37.0
     - +241.5
     - +294.2
     - +6,589
   * - hold slack (ps)
     - +19.0
     - +10.2
     - +4.5
     - +19.0

Other figures of the run: clock latency 236 ps, skew 35 ps, port skew
20 ps, clock slew 41 ps at TT, IR drop 1.20% (8.4 mV), power 64.4 mW in
the ``workload`` run (36.8 mW of it the macros at the limits' figures),
75,753 placed cells, utilization 56.9%, no router or DRC violation beyond
the 71,097 stock markers that every ASAP7 block shows.

The project's scan check first failed on the final netlist, with every
chain's output stuck at its random start value::

    FAIL: chain 2: 5 of 16 bits differ after 1728 cycles, it never returns

The chains were intact: tracing them through the final netlist gave the
same lengths as at placement. The port buffers that the clock-tree stage
adds had replaced the assignments that drove ``scan_out``, and the check
built its simulation only from those assignments, so the scan outputs had
no driver. The check now starts its cone at the scan output nets, a test
with a buffered scan output covers the case, and the final netlist passes
(eight chains of 1,727 to 1,728 flops).

Not checked by the command and covered by the project's scripts on the
same layout: SLVT share 9.2% (``check_vt_mix``), scan shift through the
eight chains of the final netlist (``check_scan_shift``), the latency at
three and four lanes (``check_latency``) and unknown control outputs after
reset (``check_reset_x``). The SRAM figures rest on typical-only views with
a 10% derate, so they are estimates.

Figures: ``make views`` at commit b8c41ad, the sign-off run at commit
f00868c on the same layout, and the clock figures from ``make check-clock``
on it.
