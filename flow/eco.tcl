source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 7_trim
read_clocked_constraints
set report_dir $out_dir/reports/8_eco
file mkdir $report_dir
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics -for_timing {*}$extraction
record_progress eco_start 0 [router_violations $out_dir/reports/7_trim/drc.rpt]

# TIMING REPAIR ON THE ROUTED DESIGN
set misses [expr {[worst_slack max slow] < 0 || [worst_slack min fast] < $settings(eco_hold_floor) \
  || [worst_slack min slow] < $settings(eco_hold_floor)}]
if {$misses} {
  repair_routed $report_dir $extraction
}

# ROUTER VIOLATIONS
# A fresh check of the whole design; any marker left is routed again around it.
detailed_route -check_only -output_drc $report_dir/drc.rpt
if {[router_violations $report_dir/drc.rpt] > 0} {
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}
set violations [router_violations $report_dir/drc.rpt]
check_antennas -report_file $report_dir/antenna.rpt
save_stage 8_eco_func

extract_parasitics -for_timing {*}$extraction
report_stage 8_eco
record_progress eco 0 $violations
