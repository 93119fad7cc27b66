set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A layout variant's settings override the main ones.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

set platform $::env(PLATFORM_DIR)
set top      $::env(DESIGN_TOP)
set out_dir  $::env(FLOW_DIR)
set sdc_file $::env(FLOW_SDC)

# LIBRARIES
proc read_libraries {} {
  global platform settings
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $settings(cell_vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $settings(macros) {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt $settings(liberty_vts) {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$settings(corner)_nldm_2*.lib.gz]
    }
  }
  # Flops, latches and clock gates are LVT only.
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_$settings(corner)_nldm_220123.lib
  foreach macro $settings(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# PARASITICS
proc set_wire_values {} {
  global platform settings
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance [lindex $settings(m8_rc) 0] -capacitance [lindex $settings(m8_rc) 1]
  set_layer_rc -layer M9 -resistance [lindex $settings(m9_rc) 0] -capacitance [lindex $settings(m9_rc) 1]
}

# Placement times the SRAM clock pins with the lead that the tree will give them; the stages from
# the tree on clear this before they read the constraints.
set ::planned_clock_offsets 1

proc read_constraints {} {
  global sdc_file settings
  read_sdc $sdc_file
  set_wire_values
  set_dont_use $settings(dont_use)
}

proc set_layers {} {
  global settings
  set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
}

proc load_netlist {netlist} {
  global top
  read_libraries
  read_verilog $netlist
  link_design $top
  read_constraints
}

proc load_stage {name} {
  global out_dir
  read_libraries
  read_db $out_dir/$name.odb
  read_constraints
  set_layers
}

# NAMES
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# REGIONS
# Movable standard cells in no group, each with the centre of its box.
proc free_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

# Cells that a step adds join no group, and a region keeps out every cell outside its group, so
# each new cell inside a region's box joins that region's group before it is legalized.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 1} {
      lappend regions [list [lindex [$region getBoundaries] 0] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach cell [free_cells] {
    lassign $cell inst x y
    foreach entry $regions {
      lassign $entry bounds group
      if {$x >= [$bounds xMin] && $x <= [$bounds xMax] && $y >= [$bounds yMin] && $y <= [$bounds yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  if {$joined} {
    puts "regions: $joined new cells joined the group of the region they lie in"
  }
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}

proc report_stage {name} {
  global out_dir
  set report $out_dir/reports/$name
  file mkdir $report
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report/setup_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report/setup_paths.rpt
  report_cell_usage > $report/cells.rpt
}

set_thread_count $settings(threads)
