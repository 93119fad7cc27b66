source [file join [file dirname [info script]] setup.tcl]

# The tree stage measures the real clock arrivals, which a planned SRAM lead would override.
set ::planned_clock_offsets 0

# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have one typical view,
# which serves both corners.
set settings(corners)            {slow SS fast FF}

# PORT BUFFERS
set settings(port_buffer)        BUFx2_ASAP7_75t_L

# CLOCK TREE
set settings(clock_root)         BUFx16f_ASAP7_75t_L
set settings(clock_buffers)      {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set settings(clock_wire_layer)   M5
set settings(clock_max_slew)     60     ;# ps at SS on register clock pins
set settings(clock_max_skew)     30
set settings(sram_clock_lead)    40     ;# SRAM clock pins ahead of the mean register arrival, ps at SS
set settings(sram_clock_buffers) {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set settings(sram_trunk_buffer)  BUFx16f_ASAP7_75t_L
set settings(sram_trunk_stages)  1
set settings(sram_group_share)   0.5    ;# of the way from the root to the group's SRAM gates
set settings(sram_gate_cell)     ICGx5_ASAP7_75t_L
set settings(sram_clock_groups)  {west {u_pc0.* u_pc1.* u_hd.*} north {u_bd.* u_ld0.* u_ld2.*} south {u_ld1.* u_ld3.*}}
set settings(sram_trim_tolerance) 3    ;# routed lead kept within this of the target, ps at SS
set settings(sram_trim_rounds)   4      ;# routed rounds, taken-back ones included
set settings(sram_trim_buffers)  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                                  BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set settings(sram_trim_delays)   {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}   ;# 15 to 24 ps at SS
set settings(tree_estimate)      global_route   ;# or placement
set settings(sram_clock_passes)  4      ;# mean register arrival read again after each
set settings(setup_margin)       10
set settings(hold_margin)        5
set settings(hold_buffer_budget) 4500

# ROUTING
set settings(fill_cells)         {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set settings(layer_adjustment)   {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.1 M7 0.1}

# ECO
# Hold below the floor at either corner sends the routed design back to repair, since sign-off's
# extraction reads a few ps away from the router's own.
set settings(eco_hold_floor)     2
# Decap cells added after routing can break spacing to the wires, so the ECO refills with plain fillers.
set settings(eco_fill_cells)     {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# LIBRARIES
proc read_corner_libraries {{corners {}}} {
  global platform settings
  if {$corners eq ""} {
    set corners $settings(corners)
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $settings(cell_vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $settings(macros) {
    read_lef $platform/lef/$macro.lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt $settings(liberty_vts) {
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
    foreach macro $settings(macros) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc load_backend_stage {name} {
  global out_dir
  read_corner_libraries
  read_db $out_dir/$name.odb
  read_constraints
  set_layers
}

# The port budgets follow the tree, so the constraints are read again once it stands.
proc read_clocked_constraints {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# CLOCK ARRIVALS
# Latest rising arrival at a pin at a corner, in ps.
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_position {iterm} {
  set box [$iterm getBBox]
  set scale [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]
}

# Register clock pins by their Liberty views. Clock gates belong to the tree and SRAMs are no registers.
proc register_clock_pins {} {
  set pins {}
  set by_master [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match ICG* $master_name]} {
      continue
    }
    if {![dict exists $by_master $master_name]} {
      set names {}
      foreach lib_cell [lrange [get_lib_cells -quiet */$master_name] 0 0] {
        foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
          if {[get_property $lib_pin is_register_clock]} {
            lappend names [get_property $lib_pin name]
          }
        }
      }
      dict set by_master $master_name $names
    }
    foreach name [dict get $by_master $master_name] {
      lappend pins [get_pins [$inst getName]/$name]
    }
  }
  return $pins
}

# Clock pins of the registers that the stream ports reach directly.
proc port_register_clock_pins {} {
  set ports [get_ports {s_axis_* m_axis_*}]
  set pins {}
  foreach pin [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only -flat] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  foreach pin [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Late arrivals at SS, the slower corner, at the registers and the port registers: mean, spread,
# and the port registers' largest distance from the mean. Returns the mean.
proc register_mean {register_pins} {
  set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc report_register_arrivals {register_pins port_pins what} {
  set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set port_offset 0.0
  foreach pin $port_pins {
    set port_offset [expr {max($port_offset, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  puts [format "clock tree: %s, mean register arrival %.1f ps at SS, %.1f to %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean (%d)" \
    $what $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $port_offset [llength $port_pins]]
  return $mean
}

# PINS OF A CELL
proc output_pin {inst} {
  lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0
}

proc input_pin {inst} {
  lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }] 0
}

# FIGURES
proc worst_slack {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 2
  }
  if {![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} {
    error "no $side path timed at the $corner corner"
  }
  return $slack
}

proc negative_slack_total {} {
  with_output_to_variable text { report_tns -max -digits 1 }
  lindex $text end
}

# Violations in a report of the router's checker; a missing report fails.
proc router_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$report: no violation found in a report that is not empty"
  }
  return $count
}

proc functional_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count
    }
  }
  return $count
}

# The repair names its hold buffers hold<N>. One belongs to an SRAM input if a chain of them
# leads from it to that pin.
proc report_hold_buffers {} {
  global settings
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr total
    }
  }
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
        set buffer [$driver getInst]
        dict set chains [$buffer getName] 1
        set input [input_pin $buffer]
        if {$input eq "" || [$input getNet] eq "NULL"} {
          break
        }
        set driver [[$input getNet] getFirstOutput]
      }
    }
  }
  puts "hold buffers: $total in all, [dict size $chains] at SRAM inputs, budget $settings(hold_buffer_budget)"
}

# TIMING REPAIR ON THE ROUTED DESIGN
# Each round sizes and buffers, places the new cells, routes the nets that changed and extracts
# again; a round that loses is taken back. The fill makes way for it and comes back after.
proc repair_routed {report_dir extraction} {
  global settings
  remove_fillers
  repair_routed_timing -setup_margin $settings(setup_margin) -hold_margin $settings(hold_margin) \
    -extract_args $extraction -route_args [list -output_drc $report_dir/drc_rounds.rpt]
  filler_placement $settings(eco_fill_cells)
  global_connect
  check_placement
}

# One line a stage in progress.txt: time, stage, setup WNS and TNS at SS, hold WNS at FF and SS,
# overflow, router violations, cells.
proc record_progress {stage {overflow -} {violations -}} {
  global out_dir
  set line [format "%s %-10s wns_ss %s tns_ss %s hold_ff %s hold_ss %s overflow %s drc %s cells %d" \
    [exec date +%H:%M] $stage \
    [worst_slack max slow] [negative_slack_total] [worst_slack min fast] [worst_slack min slow] \
    $overflow $violations [functional_cells]]
  puts "progress: $line"
  set file [open $out_dir/progress.txt a]
  puts $file $line
  close $file
}
