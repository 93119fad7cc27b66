Integration notes
=================

Crombec-CSI is delivered as one flat ASAP7 hard macro, ``crombec_csi``, of
222.696 x 159.300 um, with a single clock, a synchronous reset and eight
SRAM macros inside. The channel estimator abuts its west edge and the UCI
multiplexer its east edge. We give here what the modem top needs beyond the
port list in the interface document.

Release 4.2
-----------

Release 4.2 lays out both parts again, release 3.0's and the compact
derivative, from RTL in which ``s_axis_tready`` also stays low while a
configuration beat waits for the full write buffer (interface document,
Configuration). Configuration beats sent right before a 512th channel beat
then no longer move the schedule, so the report latency of a configuration
is its Schedule figure on every run. Outlines, pins, pin order, function and
the latency in cycles are unchanged, and so are the views' names. Each part
now hands off its functional constraints at both clocks. The clock
insertion, port budgets and power below are the new layouts' (runs 16 and
17), and a top must take them in place of release 4.1's.

Releases 4.0 and 4.1: the compact derivative
--------------------------------------------

Release 4.0 adds a second part, ``crombec_csi`` in a smaller outline. Its
function, ports, pin sides, pin layers, pin order and latency in cycles are
release 3.0's, and so are its views' names. Release 4.0 signs it off at
983.04 MHz (1,017.25 ps), and release 4.1 at 1228.8 MHz (813.80 ps) as
well, so a top may run it at either clock, as it may
release 3.0's part. ``make LAYOUT=compact views`` writes its views into
``build/compact/backend/final/``, with the same files as release 3.0's.

.. list-table:: Outline and pins of the derivative (runs 14 and 17)
   :header-rows: 1

   * - Item
     - Release 3.0
     - Derivative
   * - die
     - 222.696 x 159.300 um
     - 207.522 x 149.040 um
   * - ``s_axis_*`` (143 pins, west, M4)
     - y 32.172 to 127.116 um, 0.669 um pitch
     - y 30.108 to 118.908 um, 0.625 um pitch
   * - ``m_axis_*`` (67 pins, east, M4)
     - y 32.556 to 126.732 um, 1.427 um pitch
     - y 30.492 to 118.572 um, 1.335 um pitch
   * - ``clk`` (north, M5)
     - x 111.372 um
     - x 103.740 um
   * - ``rst_n`` (south, M5)
     - x 111.372 um
     - x 103.740 um
   * - ``scan_en`` (north), ``scan_in`` (north), ``scan_out`` (south), M5
     - one scan pin per eighth of the edge
     - one scan pin per eighth of the edge, ``scan_en`` at x 129.708 um

The pins keep their order along each edge, so a top that routes to release
3.0 by name and order needs only the new positions. As in release 3.0, the
abstract blocks the whole outline on M1 to M7 and the supply straps on
M8.

.. list-table:: Clock of the derivative at the ``clk`` pin, functional mode, at both clocks (run 17)
   :header-rows: 1

   * - Corner
     - Register insertion, min to max (mean)
     - Register skew
     - SRAM lead on the mean
     - Mean with the constraints' BUFx4 on ``clk``
   * - SS
     - 210.5 to 246.0 ps (230.5)
     - 35.5 ps
     - 36.5 to 42.7 ps
     - 254.3 ps
   * - TT
     - 157.4 to 190.0 ps (174.9)
     - 32.6 ps
     - 30.9 to 35.9 ps
     - 189.5 ps
   * - FF
     - 127.7 to 160.6 ps (144.1)
     - 32.9 ps
     - 28.7 to 33.3 ps
     - 153.7 ps

The insertion is about 10 ps longer than release 3.0's part's at SS, since
the tree is placed and routed at higher density. It does not depend on the
period, so the top balances to the same figures at either clock. At FF the
SRAM inputs keep at least 18.1 ps of hold slack. As for release 3.0, the hand-off file
``crombec_csi_clock.json`` holds these figures and the models' clock tree
paths equal them within 2 ps.

.. list-table:: Port budgets of the derivative at both clocks and what each leaves inside the block, SS (run 17)
   :header-rows: 1

   * - Ports
     - Dir
     - Budget at 813.80 / 1,017.25 ps
     - Left inside the block
     - Used, worst port
   * - ``s_axis_*`` inputs
     - in
     - 460 / 460
     - 323.8 / 527.3
     - 302.0 (``s_axis_tuser[11]``)
   * - ``s_axis_tready``
     - out
     - 460 / 460
     - 323.8 / 527.3
     - 140.0
   * - ``m_axis_*`` outputs
     - out
     - 410 / 410
     - 373.8 / 577.3
     - 240.8 (``m_axis_tdata[51]``)
   * - ``m_axis_tready``
     - in
     - 410 / 410
     - 373.8 / 577.3
     - 265.7
   * - ``rst_n``, ``scan_in``
     - in
     - 406.9 / 508.6
     - 376.9 / 478.6
     - 275.3 (``rst_n``)
   * - ``scan_out``
     - out
     - 406.9 / 508.6
     - 376.9 / 478.6
     - 216.4 (``scan_out[4]``)

At 813.80 ps the worst input keeps 21.8 ps (``s_axis_tuser[11]``, whose
path ends at the ``s_axis_tready`` register), and ``m_axis_tready``
108.1 ps. The worst output keeps 133.0 ps. At 1,017.25 ps the worst port
keeps 203.3 ps (``rst_n``) and the worst stream input 225.3 ps. The
sign-off reads the worst input with more margin (+29.9 ps at 813.80 ps,
run 17, the derivative's worst path at that clock). ``make LAYOUT=compact
port-slack`` sets the models' setup slack beside the sign-off's, port by
port: the models read every port 2.9 to 47.5 ps below the sign-off, and
two inputs (``s_axis_tuser[10]`` and ``s_axis_tvalid``) lie beyond the
16.5 ps of the clock port's driver that the sign-off counts, on the safe
side.

.. list-table:: Power of the derivative, ``workload`` run at TT (estimates, SRAMs from their figures)
   :header-rows: 1

   * - Clock
     - Power
     - Sequential and clock tree
     - Table by unit
   * - 983.04 MHz
     - 34.39 mW (goal 40, run 17)
     - 9.78 mW (goal 16)
     - ``make LAYOUT=compact power-table``, ``runs/power/r17_compact.rst``
   * - 1228.8 MHz
     - 39.05 mW (goal 50, run 17)
     - 12.22 mW (goal 20)
     - ``make LAYOUT=compact power-table-1228``, ``runs/power/r17_compact_1228.rst``

The static IR drop is 0.57% at 983.04 MHz and 0.68% at 1228.8 MHz, on the
worst rail (run 17).

Release 3.0
-----------

Release 3.0 is the 1228.8 MHz speed grade of release 2.1, with the same
function, outline, pins, pin order and latency in cycles, so the top's
floorplan takes it as it is. One layout serves both clocks: it is signed
off at 813.80 ps and at 1,017.25 ps (983.04 MHz), and a top may run it at
either. The views that ``make views`` builds carry the arcs of that layout.
The functional constraints come at both clocks, ``crombec_csi_func.sdc`` at
1,017.25 ps and ``crombec_csi_func_1228.sdc`` at 813.80 ps. The models and
the shift-mode constraints serve both, since none of their arcs depends on
the period (a model written at 1,017.25 ps differed from the one at
813.80 ps only in the sixth digit of its minimum period).

The SRAMs are now clocked from a branch of their own and lead the registers
by 37 to 40 ps at SS, against 110 to 138 ps in releases 2.0 and 2.1, so the block's
insertion fell by about 100 ps and 126 hold buffers now sit at SRAM inputs.
A top balanced to release 2.1's insertion must take the figures below.

.. list-table:: Clock of release 3.0's part at the ``clk`` pin, functional mode (run 16)
   :header-rows: 1

   * - Corner
     - Register insertion, min to max (mean)
     - Register skew
     - SRAM lead on the mean
     - Mean with the constraints' BUFx4 on ``clk``
   * - SS
     - 203.5 to 233.1 ps (220.8)
     - 29.6 ps
     - 37.5 to 40.4 ps
     - 244.1 ps
   * - TT
     - 151.4 to 177.5 ps (166.4)
     - 26.1 ps
     - 29.9 to 33.8 ps
     - 180.6 ps
   * - FF
     - 122.3 to 148.7 ps (136.4)
     - 26.3 ps
     - 25.9 to 30.2 ps
     - 145.7 ps

The insertion is measured at the ``clk`` pin with no driving cell, as the
top's own driver will stand there, late and with the constraints' 5% OCV.
The constraints' BUFx4 adds about 22 ps at SS; the sign-off and the clock
check's own figures count it, and the hand-off does not. ``crombec_csi_clock.json`` holds these figures for every corner and
mode, and the timing models' clock tree paths equal them within 2 ps. At
FF the SRAM inputs keep at least 10.7 ps of hold slack. The figures are
timed on the sign-off's own parasitics.

.. list-table:: Port budgets of release 3.0's part at both clocks and what each leaves inside the block, SS (run 16)
   :header-rows: 1

   * - Ports
     - Dir
     - Budget at 813.80 / 1,017.25 ps
     - Left inside the block
     - Used, worst port
   * - ``s_axis_*`` inputs
     - in
     - 460 / 460
     - 323.8 / 527.3
     - 290.4 (``s_axis_tuser[11]``)
   * - ``s_axis_tready``
     - out
     - 460 / 460
     - 323.8 / 527.3
     - 153.7
   * - ``m_axis_*`` outputs
     - out
     - 410 / 410
     - 373.8 / 577.3
     - 244.8 (``m_axis_tdata[2]``)
   * - ``m_axis_tready``
     - in
     - 410 / 410
     - 373.8 / 577.3
     - 272.8
   * - ``rst_n``, ``scan_in``
     - in
     - 406.9 / 508.6
     - 376.9 / 478.6
     - 288.6 (``rst_n``)
   * - ``scan_out``
     - out
     - 406.9 / 508.6
     - 376.9 / 478.6
     - 255.8 (``scan_out[1]``)

What is left inside is the period less the 30 ps setup uncertainty and the
budget. An input uses its setup arc plus the mean insertion, and an output
its clock-to-output arc less the mean insertion, so at 813.80 ps the worst
input keeps 33.4 ps and the worst output 121.2 ps (``make check-views``).
The worst input's path ends at the ``s_axis_tready`` register, and the
sign-off reads it at +40.2 ps. At 1,017.25 ps the worst port keeps
190.0 ps (``rst_n``).

.. list-table:: Power, ``workload`` run at TT (estimates, SRAMs from their figures)
   :header-rows: 1

   * - Clock
     - Power
     - Sequential and clock tree
     - Table by unit
   * - 983.04 MHz
     - 34.61 mW (goal 40)
     - 9.97 mW (goal 16)
     - ``make power-table``, ``runs/power/r16.rst``
   * - 1228.8 MHz
     - 39.33 mW (goal 50)
     - 12.45 mW (goal 20)
     - ``make power-table-1228``, ``runs/power/r16_1228.rst``

Release 2.1
-----------

Release 2.1 adds header bit 37 of the report, "reserved-type beat since the
previous report", and moves the sampling of bit 35 to the occasion's end, so
that a bad configuration packet that ends just after an occasion's last beat
is reported with the next occasion (interface, Report). A top that ignores
bit 37 sees release 2.0, but for that bit 35 case. Nothing else changes at
the ports: block headers, code beats, ``s_axis_tready``, the schedule, the
latency and the port budgets are release 2.0's.

Release 2.1 is a metal-only ECO on release 2.0's layout: the same cells in
the same places, the same clock tree, pins and outline, and the same wiring
on M6 to M9. Its abstract equals release 2.0's, and its figures are release
2.0's within the rounding of the table below (run 07): the same clock
insertion and skew, 33.19 mW, 0.48% of IR drop. One spare flop now holds
the flag, so the chains hold 44 spare flops and 13,830 functional ones, in
the same order. The GDS, the netlist, the SPEF and the timing views differ
from release 2.0's only by the 43 rewired nets.

Release 2.0
-----------

Release 2.0 has release 1.1's function, ports, pins, outline, latency and
port budgets, and its abstract equals release 1.1's. What the top sees
differently is the clock insertion, which the block's 48 clock gates
raise, the power, and ``scan_en``, which the shift models now time (Port
budgets). These figures moved (run 06); the rest are as below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Source
   * - clock insertion at the registers, SS (min, mean, max)
     - 313.2, 338.5, 357.9 ps
     - run 06, clock check
   * - clock insertion at the registers, TT (min, mean, max)
     - 226.7, 244.1, 258.7 ps
     - run 06, clock check
   * - clock insertion at the registers, FF (min, mean, max)
     - 178.5, 193.0, 205.0 ps
     - run 06, clock check
   * - power at TT, ``workload`` run
     - 33.19 mW (19.10 of it the SRAMs)
     - run 06, sign-off
   * - worst static IR drop
     - 0.48%
     - run 06, sign-off
   * - scan chains 0 and 1
     - 1,735 flops each, output inverted
     - run 06, scan check
   * - scan chains 2 to 7
     - 1,734 flops each, output in phase with the input
     - run 06, scan check

The chains hold 45 spare flops besides the design's 13,829, so a scan
pattern set must be generated for this netlist.

Release 1.1
-----------

Release 1.1 adds one report bit to release 1.0: bit 22 of each block header
beat says that a factor of the hypothesis saturated (interface, Report).
Nothing else changes at the ports. The pins, the outline and the abstract
are those of release 1.0, the codes, metrics and every other bit of the
report stream are equal, and the latency and the port budgets are the same.
A top that ignores bit 22 sees release 1.0.

Release 1.1 is an ECO on release 1.0's routed database: 371 cells are added
into free sites, no cell of release 1.0 is moved or removed, and the nets
that changed are routed again (``runs/r05_saturation_eco.rst``). Its views
came from that database (``make eco-views`` at commit 1c3ae12), with the
same names as release 1.0's. The
figures below are release 1.0's, and these are the ones that moved in
release 1.1 (run 05):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Source
   * - clock insertion at the registers, SS (min, mean, max)
     - 221.3, 238.3, 260.4 ps
     - run 05, clock check, func
   * - clock insertion at the registers, TT (min, mean, max)
     - 164.5, 176.0, 190.5 ps
     - run 05, clock check, func
   * - clock insertion at the registers, FF (min, mean, max)
     - 131.3, 141.7, 152.5 ps
     - run 05, clock check, func
   * - power at TT, ``workload`` run
     - 64.70 mW
     - run 05, sign-off
   * - scan chains 0, 6 and 7
     - 1,728 flops each, output in phase with the input
     - run 05, scan check
   * - scan chains 1 to 5
     - 1,729 flops each, output inverted
     - run 05, scan check

The worst IR drop (1.19%), the latency and the pin table are those of release 1.0.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/backend/final/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Used for
   * - ``crombec_csi.gds``
     - standard cells, taps, decaps and fill merged, SRAM macros as
       abstracts
     - the top's GDS merge, where the SRAMs get their own layout
   * - ``crombec_csi.lef``
     - abstract with pins and obstructions
     - placement and routing of the top
   * - ``crombec_csi.v``
     - final netlist with scan, the SRAMs and the port buffers
     - simulation, equivalence and flat timing of the top
   * - ``crombec_csi.spef``
     - parasitics extracted from the final DEF, as the sign-off extracts
       them
     - flat timing, with the netlist (one file serves every corner)
   * - ``crombec_csi_func.sdc``, ``crombec_csi_shift.sdc``
     - the block's own constraints of each mode, the functional ones at
       1,017.25 ps (``crombec_csi_func_1228.sdc`` at 813.80 ps)
     - flat timing, and the budgets below
   * - ``crombec_csi_func_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode
     - functional timing at the top: setup from SS, hold from SS and FF
   * - ``crombec_csi_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of scan shift
     - scan shift at the top, and ``scan_en`` into the block
   * - ``crombec_csi_clock.json``
     - register and SRAM clock insertion at the ``clk`` pin without a
       driver, by mode and corner: earliest, mean and latest, skew, SRAM
       lead
     - balancing the top's tree against the block

The netlist holds no tap, decap or fill cells, since the netlist writer
leaves out well-tap and spacer masters, and it has no supply ports. Those
cells and the supply connections are in the GDS only, which the top's LVS
must allow for.

Each model is written in a session with one corner loaded, from a copy of
the mode's constraints without ``set_driving_cell``, so that the top's own
driver is not counted twice. Its clock tree paths carry the constraints'
OCV derates and equal the clock hand-off file's earliest and latest
insertion within 2 ps. Each output has two clock-to-output groups, the
shortest paths (marked ``sdf_cond : "1'b1"``) with the early derate and the
longest with the late one. Before release 4.1 both were left at nominal
delay, which overstated an output's hold slack by up to 28 ps at SS. The functional models are timed with
``scan_en`` held low, so ``scan_en`` has no arcs in them. In the shift
mode ``scan_en`` is timed like any other input, so the shift models give it
setup and hold arcs of its own, and every other port gets the worse of its
scan and functional arcs. The block's shift constraints and its shift
models agree, since both come from the same file unchanged.
``s_axis_tuser[9]`` is reserved and its port buffer drives nothing, so it
has arcs in no model.

The models' hold side holds for a top that launches the inputs and
captures the outputs at the early register insertion of the clock hand-off
file, with the 8 ps hold uncertainty and no minimum delay outside the
block. An input then keeps the early insertion less its hold constraint
and the uncertainty, and an output its shortest clock-to-output less the
early insertion and the uncertainty. ``make check-views`` requires every
port to keep a positive figure at SS and FF, and compares it with the
sign-off's own hold slack at that port. After the input driver, every
model at FF reads within 0.4 ps above and 2.2 ps below the sign-off. At SS
release 3.0's part reads within 0.9 ps above and 2.7 ps below it, and the
derivative's inputs read 0.7 to 8.8 ps below it (``s_axis_tuser[11]`` the
furthest), on the safe side, for a cause not known.

.. list-table:: Worst hold slack of the functional models from the early insertion
   :header-rows: 1

   * - Layout
     - Early insertion, SS / FF
     - Input at SS
     - Output at SS
     - Input at FF
     - Output at FF
   * - release 3.0's part (run 16)
     - 186.5 / 116.2 ps
     - 41.7 ps (``s_axis_tdata[19]``)
     - 96.5 ps (``m_axis_tdata[60]``)
     - 10.0 ps (``s_axis_tdata[82]``)
     - 47.7 ps (``m_axis_tdata[60]``)
   * - derivative (run 17)
     - 194.6 / 122.6 ps
     - 53.2 ps (``scan_in[4]``)
     - 96.9 ps (``s_axis_tready``)
     - 21.9 ps (``s_axis_tuser[6]``)
     - 50.5 ps (``s_axis_tready``)

The SRAM Liberty views are typical-only and carry a 10% derate, so every
timing figure on a path through a macro is an estimate. The SRAMs' power
comes from their Liberty views and the specification's per-macro
estimates, so the power and IR drop figures are estimates too.

Figures
-------

These are the figures that the top needs from release 3.0's part (run
16). The clock's figures are in Release 3.0 above and in the clock hand-off
file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - static IR drop, VDD, at 983.04 and 1228.8 MHz
     - 0.52% (3.67 mV) and 0.58% (4.07 mV) in the block, so 1.48% and 1.42%
       left to the top
     - run 16, sign-off
   * - static IR drop, VSS, at 983.04 and 1228.8 MHz
     - 0.46% (3.23 mV) and 0.51% (3.58 mV) in the block
     - run 16, sign-off
   * - power at TT, ``workload`` run, at 983.04 and 1228.8 MHz
     - 34.61 mW and 39.33 mW, of which 19.25 mW and 20.18 mW in the SRAMs
     - run 16, sign-off
   * - scan chains 0 to 3
     - 1,923 flops each, output inverted
     - run 16, scan check
   * - scan chains 4 to 7
     - 1,922 flops each, output in phase with the input
     - run 16, scan check
   * - report latency, largest configuration
     - 64,327 cycles (52.3 us at 1228.8 MHz, 65.4 us at 983.04 MHz)
     - run 16, bench
   * - pin positions
     - table under Pins
     - run 16, abstract equal to release 1.1's

Pins
----

Every signal pin is a single shape on the block's edge. Positions
are the pin centres in um from the south-west corner, along the edge (y on
the west and east edges, x on the north and south edges). For a bus, First
is bit 0 and Last its top bit. The supply straps give their centres in x.
``scripts/gen_pin_table.py --lef build/backend/final/crombec_csi.lef``
rewrites the tables, and ``--check`` fails when they differ from a layout.

.. PIN TABLE

.. Generated by scripts/gen_pin_table.py from the abstract or the layout; edit the script, not these lines.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Edge
     - Layer
     - Shape (um)
     - First (um)
     - Last (um)
     - Pitch (um)
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - M4
     - 0.084 x 0.024
     - 32.172
     - 117.084
     - 0.624 to 0.672
   * - ``s_axis_tuser``
     - in
     - 12
     - west
     - M4
     - 0.084 x 0.024
     - 117.756
     - 125.100
     - 0.624 to 0.672
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - M4
     - 0.084 x 0.024
     - 125.772
     -
     -
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - M4
     - 0.084 x 0.024
     - 126.444
     -
     -
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - M4
     - 0.084 x 0.024
     - 127.116
     -
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - M4
     - 0.084 x 0.024
     - 32.556
     - 122.460
     - 1.392 to 1.440
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - M4
     - 0.084 x 0.024
     - 123.852
     -
     -
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - M4
     - 0.084 x 0.024
     - 125.292
     -
     -
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - M4
     - 0.084 x 0.024
     - 126.732
     -
     -
   * - ``scan_in``
     - in
     - 8
     - north
     - M5
     - 0.024 x 0.084
     - 13.932
     - 208.764
     - 27.792 to 27.840
   * - ``clk``
     - in
     - 1
     - north
     - M5
     - 0.024 x 0.084
     - 111.372
     -
     -
   * - ``scan_en``
     - in
     - 1
     - north
     - M5
     - 0.024 x 0.084
     - 139.164
     -
     -
   * - ``scan_out``
     - out
     - 8
     - south
     - M5
     - 0.024 x 0.084
     - 13.932
     - 208.764
     - 27.792 to 27.840
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - 0.024 x 0.084
     - 111.372
     -
     -

.. list-table:: Supply pins
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Direction
     - Width (um)
     - First centre (um)
     - Last centre (um)
     - Pitch (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - 10
     - north to south
     - 1.600
     - 10.160
     - 204.560
     - 21.600
     - 2.151 to 157.149
   * - ``VSS``
     - M9
     - 10
     - north to south
     - 1.600
     - 7.560
     - 201.960
     - 21.600
     - 2.151 to 157.149

.. END OF PIN TABLE

Power grid and IR drop
----------------------

The block takes its supplies only through the M9 pins above. Under them it
has its own M8 straps (1.6 um every 21.6 um, west to east), joined to M6
through M7 and on down to the rows (specification, Floorplan). The top
runs its M9 mesh across the block at the same 21.6 um pitch, with each
strap on one of the block's pins over its whole length, and places the
block on that grid. The top's own M8 straps stop at the block's halo.

The static IR drop limit of 2% per rail covers the block and the top
together, because their drops add. The block's drop was computed with every
M9 pin shape held at the ideal supply, so the top may lose only the rest
between its supply and those pins (figures table).

Routing over the block and halo
-------------------------------

The abstract blocks M1 to M7 over the whole block, and M8 only at the
block's own supply straps. M9 holds nothing but the supply pins. The top
may therefore route M8 between the block's M8 straps (about 17 um free in
every 21.6 um) and M9 away from the supply pins. The Vt implant layers are
blocked over the whole block as well.

The top's placer keeps a halo of 2.16 um around the block, the width of the
block's own core margin. The signal pins sit on the outline in M4 and M5,
and the block's rows start 2.16 um inside it, so the halo leaves 4.32 um
between the nearest cells of the two levels. That is the channel that the
block keeps in front of its own SRAM pin faces, and it lets the top's
router reach every edge pin (0.624 um apart on the west edge) and spread
the buses before it meets the top's cells.

Clock
-----

``clk`` enters at the middle of the north edge and drives the block's own
tree. The top treats the pin as one sink, with the mean insertion delay of
the clock hand-off file at each corner (Release 3.0 and Releases 4.0 and 4.1 above), measured at the
pin with no driving cell, and balances it against its own registers. The spread from minimum to maximum is the block's own skew,
which the block's sign-off already covers.

Port budgets
------------

The budgets are the top's share of each port's path, in ps. An input budget
is the latest time at which the top presents new data at the pin, and an
output budget is the time that the top needs from the pin to its capturing
register, setup included. Every budget counts from the mean clock arrival
at the block's registers. The block's constraints take that point from the
clock pin of the register nearest the mean, which the written constraints
name. The models give every arc from the ``clk`` pin with the block's
insertion delay inside it, so a top whose clock reaches the block's
registers together with its own registers sees the same budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Functional (1,017.25 ps; 813.80 ps at 1228.8 MHz)
     - Scan shift (10,000 ps period)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - 460
     - 3,000
   * - ``s_axis_tready``
     - out
     - 460
     - 3,000
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 410
     - 3,000
   * - ``m_axis_tready``
     - in
     - 410
     - 3,000
   * - ``rst_n``, ``scan_in``
     - in
     - half the period (508.625; 406.90 at 1228.8 MHz)
     - 3,000
   * - ``scan_out``
     - out
     - half the period (508.625; 406.90 at 1228.8 MHz)
     - 3,000
   * - ``scan_en``
     - in
     - held low
     - 3,000 (30% of the shift period)

The minimum delays are 0 in both modes, so an input must stay stable until
the edge reaches the block's registers, and an output does not change
before it. Every output comes straight from a register and every input goes
into a register through little logic. No combinational path crosses the
block. The block's constraints assume a BUFx4 (LVT) driver and a 4 fF load
on every port.

The top must drive ``scan_en`` from its test controller as a signal
launched by the shift clock: it must be low and static in functional
operation and in capture cycles, and in shift mode it may change from 0 ps
to 3,000 ps after the clock edge at the block's port. Inside the block it
drives every scan flop's scan enable and every clock gate's test enable
through a buffer tree, whose setup, hold, slew and load the block's own
sign-off times at SS and FF in the shift mode.

Reset
-----

``rst_n`` is synchronous and must be low for at least 8 rising edges of
``clk``. A report cut by reset ends without ``tlast`` and is never
finished, so the UCI multiplexer must be reset together with the block. An
input beat that completes its handshake at the edge where ``rst_n`` is
first sampled low is discarded. After reset a configuration packet is
needed before the next occasion is processed.

Scan
----

Every flop is a scan flop, on eight chains from ``scan_in[n]`` to
``scan_out[n]`` that are balanced to within one flop. The kit's scan flop
has only an inverted output, so each chain inverts at every stage, and the
figures table gives each chain's length and whether its output is inverted
overall. ``scan_en`` is also the test enable of every clock gate, so the
gated units shift with the rest. Shift runs at 100 MHz.

Latency and back-pressure
-------------------------

The block is built with three lanes. The specification, Schedule, gives the
report latency of every configuration, counted from the occasion's last
channel beat with ``m_axis_tready`` held high, and the figures table gives
the measured one of the largest configuration. Back-pressure on the
report stream delays the next hypothesis's search once the report unit
holds one hypothesis. It lengthens the latency by at most the
number of cycles in which ``m_axis_tvalid`` is high and ``m_axis_tready``
low, and never loses results. Configuration traffic never moves the schedule.
