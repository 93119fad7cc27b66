source [file join [file dirname [info script]] backend.tcl]

# ECO DATABASE
# The changed design comes in as DEF, since the branches were spliced into it as text.
read_corner_libraries
read_def $::env(ECO_DEF)
read_constraints
set_layers
read_clocked_constraints
set report_dir $out_dir/reports/8_eco
file mkdir $report_dir

# CHECKS
# The router's own check of the whole layout: spacing, shorts and opens.
detailed_route -check_only -output_drc $report_dir/drc.rpt
set violations [router_violations $report_dir/drc.rpt]
check_antennas -report_file $report_dir/antenna.rpt
save_stage 8_eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -through [get_nets -quiet $::env(ECO_NETS)] -format full_clock_expanded \
  -fields {slew cap} -digits 1 -group_path_count 10 -scenes slow > $report_dir/eco_setup.rpt
report_checks -path_delay min -through [get_nets -quiet $::env(ECO_NETS)] -format full_clock_expanded \
  -fields {slew cap} -digits 1 -group_path_count 10 -scenes fast > $report_dir/eco_hold.rpt
report_stage 8_eco
record_progress eco 0 $violations
