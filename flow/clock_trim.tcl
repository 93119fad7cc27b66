source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 7_route
read_clocked_constraints
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# SRAM TAPS
# Each tap drives its SRAM's clock gate, and the gate the macro's clock pin.
proc only_load {iterm} {
  set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else { continue } }]
  if {[llength $loads] != 1} {
    error "[pin_name $iterm] drives [llength $loads] pins, not one"
  }
  return [lindex $loads 0]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match *_clock_tap [$inst getName]]} {
    continue
  }
  set gate_pin [only_load [output_pin $inst]]
  set sink $gate_pin
  if {![[[$sink getInst] getMaster] isBlock]} {
    set sink [only_load [output_pin [$sink getInst]]]
  }
  lappend taps [list $inst $sink $gate_pin]
}
set macros [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]]
if {[llength $taps] != $macros} {
  error "[llength $taps] SRAM taps for $macros SRAMs"
}

# ROUTED LEADS
extract_parasitics -for_timing {*}$extraction
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins]
report_register_arrivals $register_pins $port_pins "routed, before the trim"

proc current_leads {} {
  global taps trim_mean
  lmap entry $taps { expr {$trim_mean - [rise_arrival [pin_name [lindex $entry 1]] slow]} }
}

proc lead_error {leads} {
  global settings
  set total 0.0
  foreach lead $leads {
    set total [expr {$total + ($lead - $settings(sram_clock_lead)) ** 2}]
  }
  return $total
}

proc worst_miss {leads} {
  global settings
  tcl::mathfunc::max {*}[lmap lead $leads { expr {abs($lead - $settings(sram_clock_lead))} }]
}

proc lead_shift {leads before} {
  tcl::mathfunc::max {*}[lmap lead $leads old $before { expr {abs($lead - $old)} }]
}

proc format_leads {leads} {
  join [lmap lead $leads { format %.1f $lead }] " "
}

# TAP CHOICES
# A choice is the tap's size and the delay cell between tap and gate, if any.
proc delay_of {tap} {
  [ord::get_db_block] findInst [$tap getName]_delay
}

proc current_choice {entry} {
  set tap [lindex $entry 0]
  set delay [delay_of $tap]
  list [[$tap getMaster] getName] [expr {$delay eq "NULL" ? "" : [[$delay getMaster] getName]}]
}

proc resize {inst size} {
  if {[[$inst getMaster] getName] ne $size} {
    replace_cell [$inst getName] $size
  }
}

proc add_delay {entry delay_cell} {
  global block
  lassign $entry tap sink gate_pin
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] [$tap getName]_delay]
  set delayed [odb::dbNet_create $block [$tap getName]_delayed]
  $delayed setSigType CLOCK
  [input_pin $delay] connect [[output_pin $tap] getNet]
  $gate_pin disconnect
  $gate_pin connect $delayed
  [output_pin $delay] connect $delayed
  set box [$gate_pin getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
}

proc remove_delay {entry} {
  lassign $entry tap sink gate_pin
  set delayed [$gate_pin getNet]
  $gate_pin disconnect
  $gate_pin connect [[output_pin $tap] getNet]
  odb::dbInst_destroy [delay_of $tap]
  odb::dbNet_destroy $delayed
}

proc apply_choice {entry size delay_cell} {
  set tap [lindex $entry 0]
  resize $tap $size
  set delay [delay_of $tap]
  if {$delay eq "NULL" && $delay_cell ne ""} {
    add_delay $entry $delay_cell
  } elseif {$delay ne "NULL" && $delay_cell eq ""} {
    remove_delay $entry
  } elseif {$delay ne "NULL"} {
    resize $delay $delay_cell
  }
}

# Leads with one tap's choice changed. A trial leaves the design as it was: a delay cell in place is
# bypassed rather than removed, so that its placement and wires stay. Trial delay cells are timed on
# estimated wires, so the tap nets are extracted again after the trials.
proc time_choice {entry size delay_cell} {
  lassign $entry tap sink gate_pin
  lassign [current_choice $entry] old_size old_delay
  resize $tap $size
  if {$old_delay eq "" && $delay_cell ne ""} {
    add_delay $entry $delay_cell
    set leads [current_leads]
    remove_delay $entry
  } elseif {$old_delay ne "" && $delay_cell eq ""} {
    set delay [delay_of $tap]
    set tap_net [[output_pin $tap] getNet]
    set delayed [$gate_pin getNet]
    [input_pin $delay] disconnect
    $gate_pin disconnect
    $gate_pin connect $tap_net
    set leads [current_leads]
    $gate_pin disconnect
    $gate_pin connect $delayed
    [input_pin $delay] connect $tap_net
  } else {
    if {$old_delay ne ""} {
      resize [delay_of $tap] $delay_cell
    }
    set leads [current_leads]
    if {$old_delay ne ""} {
      resize [delay_of $tap] $old_delay
    }
  }
  resize $tap $old_size
  return $leads
}

# Best choice for one tap with the others as they are, and its predicted lead. A choice that was
# routed and taken back carries the error that was measured then. Delay cells are tried only where
# no size alone brings the lead within the tolerance.
proc best_choice {index} {
  global taps settings corrections
  set entry [lindex $taps $index]
  set tap_name [[lindex $entry 0] getName]
  set current [current_choice $entry]
  set best $current
  set leads [current_leads]
  set best_error [lead_error $leads]
  set best_lead [lindex $leads $index]
  foreach delay_cell [concat {""} $settings(sram_trim_delays)] {
    if {$delay_cell ne "" && abs($best_lead - $settings(sram_clock_lead)) <= $settings(sram_trim_tolerance)} {
      break
    }
    foreach size $settings(sram_trim_buffers) {
      set choice [list $size $delay_cell]
      if {$choice eq $current} {
        continue
      }
      set leads [time_choice $entry $size $delay_cell]
      if {[dict exists $corrections "$tap_name $choice"]} {
        lset leads $index [expr {[lindex $leads $index] + [dict get $corrections "$tap_name $choice"]}]
      }
      set error [lead_error $leads]
      if {$error < $best_error - 1.0} {
        set best_error $error
        set best $choice
        set best_lead [lindex $leads $index]
      }
    }
  }
  list $best $best_lead
}

# ROUNDS
# Each round chooses for every tap on the extracted parasitics, applies the choices and routes them,
# and extracts again. A round that leaves router violations or a larger lead error than before it is
# taken back, cells and wires as they were, so the stage never ends worse than it started.
proc placement_of {inst} {
  list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc pin_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A wire is kept as the steps that lay it again, since the router may reuse the wire's object. The
# router writes plain paths, so any other opcode stops the stage.
proc keep_wire {net} {
  global saved_wires
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $saved_wires [$net getName]]} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH { lappend steps [list newPath [$decoder getLayer] [$decoder getWireType]] } \
      $odb::dbWireDecoder_POINT { lappend steps [list addPoint {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend steps [list addTechVia [$decoder getTechVia]] } \
      $odb::dbWireDecoder_VIA { lappend steps [list addVia [$decoder getVia]] } \
      $odb::dbWireDecoder_RECT { lappend steps [list addRect {*}[$decoder getRect]] } \
      default { error "wire of [$net getName]: opcode $opcode is not kept" }
  }
  dict set saved_wires [$net getName] $steps
}

proc take_off_wire {net} {
  keep_wire $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc lay_wire {net steps} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    $encoder {*}$step
  }
  $encoder end
}

set report_dir $out_dir/reports/7_trim
file mkdir $report_dir
set drc_report $report_dir/drc.rpt
file copy -force $out_dir/reports/7_route/drc.rpt $drc_report
set corrections [dict create]
set trim_mean [register_mean $register_pins]
set start_leads [current_leads]
set start_choices [lmap entry $taps { current_choice $entry }]
for {set round 1} {$round <= $settings(sram_trim_rounds)} {incr round} {
  set trim_mean [register_mean $register_pins]
  set leads [current_leads]
  set error [lead_error $leads]
  puts [format "clock trim: round %d, leads %s ps, error %.1f ps2" $round [format_leads $leads] $error]
  if {[worst_miss $leads] <= $settings(sram_trim_tolerance)} {
    break
  }

  set plan {}
  set predicted {}
  for {set index 0} {$index < [llength $taps]} {incr index} {
    lassign [best_choice $index] choice lead
    lappend plan $choice
    lappend predicted $lead
  }
  extract_parasitics -for_timing {*}$extraction
  if {[lead_shift [current_leads] $leads] > 0.05} {
    error "the trials left the leads changed: [format_leads [current_leads]] ps"
  }
  set changed {}
  for {set index 0} {$index < [llength $taps]} {incr index} {
    if {[lindex $plan $index] ne [current_choice [lindex $taps $index]]} {
      lappend changed $index
    }
  }
  if {[llength $changed] == 0} {
    break
  }

  # ECO ROUTE
  # Only the changed cells move in legalization. A net is routed again where it gains or loses a
  # pin or one of its pins moved, so a change of threshold voltage alone keeps the wires.
  remove_fillers
  global_route -start_incremental
  set saved_wires [dict create]
  set saved_cells {}
  set pins_before [dict create]
  set moving {}
  foreach index $changed {
    set entry [lindex $taps $index]
    lassign $entry tap sink gate_pin
    lassign [lindex $plan $index] size delay_cell
    lassign [current_choice $entry] old_size old_delay
    set cells [list $tap]
    if {$old_delay ne ""} {
      lappend cells [delay_of $tap]
    }
    lappend saved_cells [list $index $old_size $old_delay {*}[lmap inst $cells { placement_of $inst }]]
    foreach inst $cells {
      foreach iterm [list [input_pin $inst] [output_pin $inst]] {
        dict set pins_before [pin_name $iterm] [pin_box $iterm]
        keep_wire [$iterm getNet]
      }
    }
    if {($old_delay eq "") != ($delay_cell eq "")} {
      take_off_wire [[output_pin $tap] getNet]
      take_off_wire [$gate_pin getNet]
    }
    apply_choice $entry $size $delay_cell
    if {$size ne $old_size} {
      lappend moving $tap
    }
    if {$delay_cell ne "" && $delay_cell ne $old_delay} {
      lappend moving [delay_of $tap]
    }
    puts [format "clock trim: %s takes %s%s, predicted lead %.1f ps" [pin_name $sink] $size \
      [expr {$delay_cell eq "" ? "" : " behind $delay_cell"}] [lindex $predicted $index]]
  }
  join_regions
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    foreach iterm [list [input_pin $inst] [output_pin $inst]] {
      set name [pin_name $iterm]
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_box $iterm]} {
        take_off_wire [$iterm getNet]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_round$round.rpt -verbose 1
  filler_placement $settings(eco_fill_cells)
  global_connect
  check_placement
  extract_parasitics -for_timing {*}$extraction

  set trim_mean [register_mean $register_pins]
  set measured [current_leads]
  set violations [router_violations $report_dir/drc_round$round.rpt]
  puts [format "clock trim: round %d measured %s ps, error %.1f ps2, %d router violations" $round \
    [format_leads $measured] [lead_error $measured] $violations]
  if {$violations == 0 && [lead_error $measured] < $error} {
    file copy -force $report_dir/drc_round$round.rpt $drc_report
    continue
  }

  # TAKE-BACK
  foreach index $changed {
    set key "[[lindex $taps $index 0] getName] [lindex $plan $index]"
    set correction [expr {[dict exists $corrections $key] ? [dict get $corrections $key] : 0.0}]
    dict set corrections $key [expr {$correction + [lindex $measured $index] - [lindex $predicted $index]}]
  }
  remove_fillers
  foreach cells $saved_cells {
    lassign $cells index old_size old_delay tap_place delay_place
    set entry [lindex $taps $index]
    apply_choice $entry $old_size $old_delay
    set places [list $tap_place]
    if {$old_delay ne ""} {
      lappend places [lreplace $delay_place 0 0 [delay_of [lindex $entry 0]]]
    }
    foreach place $places {
      lassign $place inst location orient status
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
  }
  dict for {name steps} $saved_wires {
    lay_wire [$block findNet $name] $steps
  }
  join_regions
  filler_placement $settings(eco_fill_cells)
  global_connect
  check_placement
  detailed_route -check_only -output_drc $report_dir/drc_back$round.rpt
  if {[router_violations $report_dir/drc_back$round.rpt] > 0} {
    error "the take-back of round $round left router violations"
  }
  extract_parasitics -for_timing {*}$extraction
  set trim_mean [register_mean $register_pins]
  if {[lead_shift [current_leads] $leads] > 0.05} {
    error "the take-back left the leads changed: [format_leads [current_leads]] ps"
  }
  puts "clock trim: round $round taken back"
}
save_stage 7_trim

# LEADS AFTER THE TRIM
extract_parasitics -for_timing {*}$extraction
set mean [report_register_arrivals $register_pins $port_pins "routed, after the trim"]
set trim_mean $mean
set final_leads [current_leads]
foreach entry $taps before $start_leads after $final_leads start $start_choices {
  lassign $entry tap sink
  lassign [current_choice $entry] size delay_cell
  puts [format "clock trim: %s by %s%s, lead %.1f ps, %.1f ps before the trim by %s" [pin_name $sink] $size \
    [expr {$delay_cell eq "" ? "" : " behind $delay_cell"}] $after $before [lindex $start 0]]
}
puts [format "clock trim: error %.1f ps2 before, %.1f ps2 after, worst lead miss %.1f ps" \
  [lead_error $start_leads] [lead_error $final_leads] [worst_miss $final_leads]]
record_progress trim 0 [router_violations $drc_report]
