source [file join [file dirname [info script]] setup.tcl]

load_stage 4_gplace

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# INCREMENTAL PLACEMENT
global_placement -incremental -timing_driven -density $settings(place_density) -random_seed $settings(place_seed)

# REPAIR AND LEGALIZE
join_regions
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog $out_dir/5_place.v
