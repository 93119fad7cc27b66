source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(PATH_STAGE)
estimate_parasitics -placement

# FAILING ENDPOINTS
# One line for each endpoint under the margin: slack, start pin, end pin.
set out [open $::env(PATH_REPORT) w]
set margin [expr {[info exists ::env(PATH_MARGIN)] ? $::env(PATH_MARGIN) : 0}]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "[get_property $path slack] $start $end"
}
close $out
report_worst_slack -max -digits 1
