source [file join [file dirname [info script]] backend.tcl]

# One corner a session: with several loaded, a model takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_corner_libraries [list [string tolower $corner] $corner]
read_db $out_dir/9_final.odb
set_wire_values
set_dont_use $settings(dont_use)
set final_dir $out_dir/final
set ::clock_tree_built 1

if {$::env(VIEW) eq "constraints"} {
  # CONSTRAINTS OF A MODE
  read_sdc constraints/$mode.sdc
  read_spef $final_dir/$top.spef
  write_sdc $final_dir/${top}_$mode.sdc
} else {
  # TIMING MODEL
  # The clock port's driving cell would count into every arc of the model, so the model is
  # timed from a copy of the mode's constraints without driving cells.
  set source [open constraints/$mode.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
  close $source

  set model_sdc $out_dir/${top}_${mode}_${corner}_model.sdc
  set copy [open $model_sdc w]
  puts $copy [join $lines "\n"]
  close $copy
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $final_dir/$top.spef
  write_timing_model -library_name ${top}_${mode}_$corner $final_dir/${top}_${mode}_$corner.lib
}
