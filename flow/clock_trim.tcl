source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 7_route
read_clocked_constraints
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# SRAM TAPS
# Each tap drives its SRAM's clock gate, and the gate the macro's clock pin.
proc sink_of {iterm} {
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      return $load
    }
  }
  error "[pin_name $iterm] drives nothing"
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match *_clock_tap [$inst getName]]} {
    continue
  }
  set sink [sink_of [output_pin $inst]]
  if {![[[$sink getInst] getMaster] isBlock]} {
    set sink [sink_of [output_pin [$sink getInst]]]
  }
  lappend taps [list $inst $sink]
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

# CHOICES
# Each choice is timed on the extracted parasitics: a new size keeps the routed wires, and the delay
# cell sits between the tap and the gate, on a net a micron long. Taps on one group's net load each
# other, so every choice is judged on all eight leads. The choices are then routed and extracted,
# and the round repeats while a lead stays outside the tolerance.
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

proc apply_choice {entry size delay_cell} {
  global block
  lassign $entry tap sink
  replace_cell [$tap getName] $size
  set delay [$block findInst [$tap getName]_delay]
  set gate_pin [lindex [lmap iterm [[[output_pin $tap] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $delay} { set iterm } else { continue }
  }] 0]
  if {$delay ne "NULL"} {
    set gate_pin [lindex [lmap iterm [[[output_pin $delay] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0]
  }
  if {$delay_cell eq "" && $delay ne "NULL"} {
    set delay_net [[output_pin $delay] getNet]
    $gate_pin disconnect
    $gate_pin connect [[input_pin $delay] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  } elseif {$delay_cell ne "" && $delay eq "NULL"} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] [$tap getName]_delay]
    set delay_net [odb::dbNet_create $block [$tap getName]_delayed]
    $delay_net setSigType CLOCK
    [input_pin $delay] connect [[output_pin $tap] getNet]
    $gate_pin disconnect
    $gate_pin connect $delay_net
    [output_pin $delay] connect $delay_net
    lassign [pin_position $gate_pin] x y
    $delay setLocation [expr {round(($x - 1.0) * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $delay setPlacementStatus PLACED
  } elseif {$delay_cell ne ""} {
    replace_cell [$delay getName] $delay_cell
  }
}

proc current_choice {entry} {
  global block
  set tap [lindex $entry 0]
  set delay [$block findInst [$tap getName]_delay]
  list [[$tap getMaster] getName] [expr {$delay eq "NULL" ? "" : [[$delay getMaster] getName]}]
}

file mkdir $out_dir/reports/7_trim
set drc_report $out_dir/reports/7_trim/drc.rpt
file copy -force $out_dir/reports/7_route/drc.rpt $drc_report
for {set round 1} {$round <= $settings(sram_trim_rounds)} {incr round} {
  set trim_mean [register_mean $register_pins]
  set leads [current_leads]
  set worst [tcl::mathfunc::max {*}[lmap lead $leads { expr {abs($lead - $settings(sram_clock_lead))} }]]
  puts [format "clock trim: round %d, leads %s ps" $round [join [lmap lead $leads { format %.1f $lead }] " "]]
  if {$worst <= $settings(sram_trim_tolerance)} {
    break
  }

  set before [lmap entry $taps { current_choice $entry }]
  foreach entry $taps {
    set best [current_choice $entry]
    set best_error [lead_error [current_leads]]
    foreach delay_cell [concat {""} $settings(sram_trim_delays)] {
      foreach size $settings(sram_clock_buffers) {
        apply_choice $entry $size $delay_cell
        set error [lead_error [current_leads]]
        if {$error < $best_error - 1.0} {
          set best_error $error
          set best [list $size $delay_cell]
        }
      }
    }
    apply_choice $entry {*}$best
  }

  # ECO ROUTE
  # Only the changed cells move in legalisation, and only their nets are routed again.
  set changed_cells {}
  set changed_nets {}
  foreach entry $taps choice $before {
    if {[current_choice $entry] eq $choice} {
      continue
    }
    set tap [lindex $entry 0]
    lappend changed_cells $tap
    lappend changed_nets [[input_pin $tap] getNet] [[output_pin $tap] getNet]
    set delay [$block findInst [$tap getName]_delay]
    if {$delay ne "NULL"} {
      lappend changed_cells $delay
      lappend changed_nets [[output_pin $delay] getNet]
    }
    lassign [current_choice $entry] size delay_cell
    puts [format "clock trim: %s takes %s%s" [pin_name [lindex $entry 1]] $size \
      [expr {$delay_cell eq "" ? "" : " behind $delay_cell"}]]
  }
  if {[llength $changed_cells] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $settings(eco_fill_cells)
  global_connect
  check_placement
  extract_parasitics -for_timing {*}$extraction
}
save_stage 7_trim

# LEADS AFTER THE TRIM
extract_parasitics -for_timing {*}$extraction
set mean [report_register_arrivals $register_pins $port_pins "routed, after the trim"]
foreach entry $taps {
  lassign $entry tap sink
  set arrival [rise_arrival [pin_name $sink] slow]
  puts [format "clock trim: %s by %s at %.1f ps, lead %.1f ps" [pin_name $sink] [[$tap getMaster] getName] \
    $arrival [expr {$mean - $arrival}]]
}
record_progress trim 0 [router_violations $drc_report]
