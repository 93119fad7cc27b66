source [file join [file dirname [info script]] backend.tcl]

# The timer holds one mode at a time, so shift mode gets a session of its own after each stage
# that repairs the functional mode. Its hold paths are the scan hops and the scan enable tree,
# which the functional mode holds constant and never times.
set stage $::env(SHIFT_STAGE)
load_backend_stage ${stage}_func
read_clocked_constraints
set routed [expr {[string match 8_* $stage]}]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
if {$routed} {
  extract_parasitics -for_timing {*}$extraction
} else {
  estimate_parasitics -placement
}
record_progress ${stage}_shift_start

# HOLD REPAIR
set misses [expr {[worst_slack min fast] < $settings(eco_hold_floor) || [worst_slack min slow] < $settings(eco_hold_floor)}]
if {$misses && $routed} {
  set report_dir $out_dir/reports/${stage}_shift
  file mkdir $report_dir
  repair_routed $report_dir $extraction
  detailed_route -check_only -output_drc $report_dir/drc.rpt
  if {[router_violations $report_dir/drc.rpt] > 0} {
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  }
  extract_parasitics -for_timing {*}$extraction
} else {
  repair_design
  if {$misses} {
    repair_timing -hold -hold_margin $settings(hold_margin)
  }
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
report_hold_buffers
record_progress ${stage}_shift
save_stage $stage
