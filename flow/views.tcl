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
  set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $mode}]
  write_sdc $final_dir/${top}_$name.sdc
} else {
  # TIMING MODEL
  # Written by OpenROAD, a model counts the clock port's driving cell into every arc and clock
  # tree path (78 ps at SS on run 10), so the model is timed from a copy of the mode's
  # constraints without driving cells.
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
  set model $final_dir/${top}_${mode}_$corner.lib
  write_timing_model -library_name ${top}_${mode}_$corner $model

  # CLOCK TREE PATHS AND CLOCK-TO-OUTPUT DELAYS
  # The model writer leaves the OCV derates out of min_clock_tree_path and max_clock_tree_path,
  # and out of the delays of both rising_edge groups of every output, though the setup and hold
  # constraints carry them. These are scaled here by the constraints' early and late derates, so
  # that the clock tree paths give the insertion that the clock check measures and an output's
  # shortest and longest paths are timed as the sign-off times them. Of an output's two
  # rising_edge groups, the first, marked sdf_cond "1'b1", holds the shortest paths.
  set derates {early 1.0 late 1.0}
  foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
      dict set derates $side $value
    }
  }
  set source [open $model]
  set lines [split [read $source] "\n"]
  close $source
  set depth 0
  set factor ""
  set delay_table 0
  set scaled {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
      set factor [dict get $derates [expr {$side eq "min" ? "early" : "late"}]]
      set group_depth $depth
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set factor [dict get $derates late]
      set group_depth $depth
    } elseif {$factor ne "" && [regexp {sdf_cond : "1'b1";} $line]} {
      set factor [dict get $derates early]
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set delay_table [string match cell_* $table]
    }
    if {$factor ne "" && $delay_table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
      set values [lmap value [split $values ,] { format %.2f [expr {$value * $factor}] }]
      set line $head[join $values ,]$tail
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$factor ne "" && $depth < $group_depth} {
      set factor ""
    }
    lappend scaled $line
  }
  set copy [open $model w]
  puts -nonewline $copy [join $scaled "\n"]
  close $copy
  puts "views: clock tree paths and clock-to-output delays scaled by the derates $derates"
}
