source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 8_eco
read_clocked_constraints
set final_dir $out_dir/final
file mkdir $final_dir

# FINAL DATABASE
save_stage 9_final

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final_dir/$top.lef

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$top.spef
read_spef $final_dir/$top.spef

report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers
report_stage 9_final
record_progress final 0 [router_violations $out_dir/reports/8_eco/drc.rpt]
