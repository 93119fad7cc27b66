# Times in ps, capacitances in fF.

# CLOCK
# 1228.8 MHz gives 813.802 ps, rounded down so that the clock is never slower. The sign-off at
# 983.04 MHz times the same layout with CLOCK_PERIOD set to 1017.25.
if {[info exists ::env(CLOCK_PERIOD)]} {
  set clock_period $::env(CLOCK_PERIOD)
} else {
  set clock_period 813.80
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry 10% in place of the cells' 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]

# MODE
# Functional mode holds the scan enable low, so scan shift paths and the clock gates' test enable are not timed here.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST STREAM
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 460 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 460 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# EAST STREAM
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 410 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 410 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# RESET AND SCAN PORTS
set half_period [expr {$clock_period / 2}]
set other_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max $half_period $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# PLANNED CLOCK OFFSETS
# For placement, the SRAM clock pins take the 40 ps lead that the tree will give them, and the
# SRAM gates' clock pins that lead plus the gate's delay (52 ps at SS for the ICGx5 that the tree
# stage puts at each SRAM, as the tree stage measures it), so
# that the SRAM paths and the gates' enables are judged as they will be built. A latency set on a
# pin overrides the propagated one, so the figures are set only where the placement stages ask
# for them and never once the tree stands.
set planned [expr {[info exists ::planned_clock_offsets] && $::planned_clock_offsets}]
set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$planned && !$tree} {
  set sram_lead 40
  set sram_gate_delay 52
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
  set_clock_latency -$sram_lead [get_pins -of_objects $srams -filter "name == clk"]
  set sram_gates {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match *u_gate_macro* [get_full_name $gate]]} {
      lappend sram_gates $gate
    }
  }
  set_clock_latency -[expr {$sram_lead + $sram_gate_delay}] [get_pins -of_objects $sram_gates -filter "name == CLK"]
}
