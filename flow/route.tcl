source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 6_cts
read_clocked_constraints
set report_dir $out_dir/reports/7_route
file mkdir $report_dir

# GLOBAL ROUTE
foreach {layer adjustment} $settings(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router stops on overflow, so a design that goes past it has none.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
record_progress groute 0

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $settings(setup_margin)
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt
estimate_parasitics -global_routing
report_clock_skew -digits 1
record_progress groute_fix 0

# ANTENNAS
set antenna_nets [check_antennas -report_file $report_dir/antenna_groute.rpt]
puts "antennas: $antenna_nets nets after global route"
if {$antenna_nets > 0} {
  repair_antennas
  check_placement
}
save_stage 7_1_groute

# FILL
filler_placement $settings(fill_cells)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set violations [router_violations $report_dir/drc.rpt]
check_antennas -report_file $report_dir/antenna.rpt
save_stage 7_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew -digits 1
report_stage 7_route
record_progress route 0 $violations
