source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 8_eco
read_clocked_constraints
set final_dir $out_dir/final
file mkdir $final_dir

# FINAL DATABASE
save_stage 9_final

# ABSTRACT
# The abstract blocks every layer in use over the whole block. M8 and M9 carry only the supply
# grid, so the written file is blocked on M8 at the straps alone and keeps only the supply pins on
# M9, and the top can route over the block between the straps.
set abstract $final_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $abstract

set straps {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

set file [open $abstract]
set lines [split [read -nonewline $file] "\n"]
close $file
set kept {}
set obstruction 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M8" && [llength $straps]} {
      lappend kept $line {*}$straps
    }
  }
  if {!$obstruction || $layer ni {M8 M9}} {
    lappend kept $line
  }
}
set file [open $abstract w]
puts $file [join $kept "\n"]
close $file

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file. These parasitics
# serve this stage's reports only; the hand-off's own come from the final DEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/9_final.spef
read_spef $out_dir/9_final.spef

report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers
report_stage 9_final
record_progress final 0 [router_violations $out_dir/reports/8_eco/drc.rpt]
