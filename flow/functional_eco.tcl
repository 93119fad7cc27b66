source [file join [file dirname [info script]] backend.tcl]

load_backend_stage start
read_clocked_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $out_dir/reports/8_eco
file mkdir $report_dir
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics -for_timing {*}$extraction
record_progress eco_start 0 0
source $::env(ECO_PATCH)

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "functional ECO: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "functional ECO: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

global_route -start_incremental

# NEW CELLS
# Registers are made as their scan twins, as the scan stage makes every flop.
set added {}
set touched [dict create]
foreach entry $eco_nets {
  dict set touched [odb::dbNet_create $block [lindex $entry 0]] 1
}
foreach entry $eco_cells {
  lassign $entry name master
  lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}
set registers {}
foreach entry $eco_registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "functional ECO: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend added $inst
  lappend registers $inst
}

# CONNECTIONS
foreach entry $eco_connections {
  lassign $entry name pin net_name
  set net [find_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  dict set touched $net 1
}
foreach entry $eco_rewire {
  lassign $entry name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [$iterm getNet] 1
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# PLACEMENT
# A new cell starts at the mean of the cells that drive its inputs and of those that its output
# drives. Other loads of an input net are left out, since a net such as the reset reaches across
# the die. Cells that connect only to new cells follow in later rounds.
# A mean that falls on an SRAM moves to the nearer of its sides, past the halo.
set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else { continue } }]
      } else {
        set others [lmap other [$net getITerms] { if {[$other isOutputSignal]} { set other } else { continue } }]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] < 0 || [dict exists $placed $neighbour]} {
          lassign [center $neighbour] cx cy
          incr x $cx
          incr y $cy
          incr count
        }
      }
    }
    if {$count > 0} {
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
      foreach macro $macros {
        lassign $macro x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
          set x [expr {$x - $x_min < $x_max - $x ? $x_min : $x_max}]
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "functional ECO: [expr {[llength $added] - [dict size $placed]}] new cells found no place"
}

# Fill makes way around each new cell, and every other cell is locked while the new ones are legalized.
# The window holds about four times the area of the new cells where they gather.
proc clear_fill {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window_x [expr {round(8.0 * $dbu)}]
  set window_y [expr {round(2.2 * $dbu)}]
  set centers [lmap inst $insts { center $inst }]
  set removed 0
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      continue
    }
    lassign [center $other] ox oy
    foreach point $centers {
      if {abs($ox - [lindex $point 0]) <= $window_x && abs($oy - [lindex $point 1]) <= $window_y} {
        odb::dbInst_destroy $other
        incr removed
        break
      }
    }
  }
  return $removed
}

proc legalize {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst previous} $status {
    $inst setPlacementStatus $previous
  }
  check_placement
}

set removed_fill [clear_fill $added]
legalize $added
puts "functional ECO: [llength $added] cells placed, $removed_fill fill cells made way"

# CLOCK, SCAN ENABLE AND SCAN CHAINS
# A new register joins a leaf of its own clock: a new leaf where its clock gate has three or more
# new registers, else the existing leaf whose buffer is nearest, so that the leaf's wire and slew grow
# little. No existing leaf takes more than one, and a leaf whose slew is already near the limit
# takes none. The register takes the scan enable net of a register on the nearest leaf. It then
# goes into a chain just ahead of one of the 32 nearest registers in chains that may grow, the one
# whose leaf, and that of the register shifting into it, arrive closest to the nearest leaf at both
# corners, so that neither new shift hop needs much hold delay. Arrivals and slews are those of the
# start, read for every leaf before any new register loads one.
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at $pin"
  }
  return $late
}

proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [next_scan_pin [[output_pin $inst] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The register that shifts into a scan input, behind any buffers; none at a chain's head.
proc previous_flop {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      set net [[input_pin $source] getNet]
    } else {
      return $source
    }
  }
  return ""
}

set arrivals [dict create]
proc start_arrival {inst {corner slow}} {
  global arrivals
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $arrivals $leaf]} {
    set pin "[$inst getName]/CLK"
    dict set arrivals $leaf [list [rise_arrival $pin slow] [rise_arrival $pin fast] \
      [get_property [get_pins $pin] slew_max]]
  }
  lindex [dict get $arrivals $leaf] [dict get {slow 0 fast 1 slew 2} $corner]
}

set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
  set si [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {$si ne ""} {
    set inst [$si getInst]
    dict set chain_of $inst $chain
    incr length
    set si [next_scan_pin [[$inst findITerm QN] getNet]]
  }
  lappend lengths $length
}
puts "functional ECO: chains of [join $lengths {, }] flops before"

set nearest [dict create]
foreach entry $eco_clock_siblings {
  set inst [find_inst [lindex $entry 0]]
  set here [center $inst]
  set ranked {}
  foreach name [lrange $entry 1 end] {
    set sibling [find_inst $name]
    lappend ranked [list $sibling [distance $here [center $sibling]]]
  }
  set ranked_chain {}
  dict for {flop chain} $chain_of {
    lappend ranked_chain [list $flop [distance $here [center $flop]]]
  }
  set siblings [lmap pair [lsort -integer -index 1 $ranked] { lindex $pair 0 }]
  set flops [lmap pair [lsort -integer -index 1 $ranked_chain] { lindex $pair 0 }]
  dict set nearest $inst [list $siblings $flops]
  foreach sibling $siblings {
    start_arrival $sibling
  }
}
dict for {flop chain} $chain_of {
  start_arrival $flop
}

# The chains end at most one flop apart. A chain below the final shortest length must still get
# flops, so once the flops left are just enough for those, only they are open.
set total [expr [join $lengths +] + [llength $registers]]
set final_short [expr {$total / [llength $lengths]}]
set final_long [expr {$final_short + ($total % [llength $lengths] ? 1 : 0)}]
set left [llength $registers]
# New registers of one clock gate that are three or more get a leaf of their own: a clock buffer
# among them, fed from the net above the leaf whose buffer is nearest, so that they arrive with the
# leaves beside them and load no existing leaf, whose slews lie close to the limit in the solver.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[input_pin $source] getNet]
  }
}

set groups [dict create]
set sibling_names [dict create]
foreach entry $eco_clock_siblings {
  set inst [find_inst [lindex $entry 0]]
  dict lappend groups [clock_source [find_inst [lindex $entry 1]]] $inst
  dict set sibling_names $inst [lrange $entry 1 end]
}
set new_leaves [dict create]
set clock_buffer_master [$db findMaster [lindex $settings(clock_buffers) 0]]
dict for {source members} $groups {
  if {[llength $members] < 3} {
    continue
  }
  set x 0
  set y 0
  foreach inst $members {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set nearest_leaf ""
  foreach name [dict get $sibling_names [lindex $members 0]] {
    set leaf [[[find_inst $name] findITerm CLK] getNet]
    set gap [distance $point [center [[$leaf getFirstOutput] getInst]]]
    if {$nearest_leaf eq "" || $gap < $best} {
      set nearest_leaf $leaf
      set best $gap
    }
  }
  set leaf_buffer [[$nearest_leaf getFirstOutput] getInst]
  set feed $nearest_leaf
  if {[regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    set feed [[input_pin $leaf_buffer] getNet]
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master "eco_clock_buffer[dict size $new_leaves]"]
  set net [odb::dbNet_create $block "eco_clock_net[dict size $new_leaves]"]
  $net setSigType CLOCK
  [input_pin $buffer] connect $feed
  [output_pin $buffer] connect $net
  dict set touched $feed 1
  dict set touched $net 1
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  clear_fill [list $buffer]
  legalize [list $buffer]
  foreach inst $members {
    dict set new_leaves $inst $net
  }
  puts "functional ECO: [llength $members] new registers of $source on [$buffer getName], fed from [$feed getName]"
}

set leaf_use [dict create]
set leaf_slew_limit 70.0   ;# ps at SS, some 52 ps at TT against the limit of 60 ps there
foreach entry $eco_clock_siblings {
  set inst [find_inst [lindex $entry 0]]
  set owed 0
  foreach length $lengths {
    if {$length < $final_short} {
      incr owed [expr {$final_short - $length}]
    }
  }
  set open {}
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    set length [lindex $lengths $chain]
    if {$length < $final_long && ($left > $owed || $length < $final_short)} {
      lappend open $chain
    }
  }

  lassign [dict get $nearest $inst] siblings flops
  set here [center $inst]
  set leaf_register ""
  foreach sibling $siblings {
    set leaf [[$sibling findITerm CLK] getNet]
    if {[dict exists $leaf_use $leaf] || [start_arrival $sibling slew] > $leaf_slew_limit} {
      continue
    }
    set gap [distance $here [center [[$leaf getFirstOutput] getInst]]]
    if {$leaf_register eq "" || $gap < $nearest_gap} {
      set leaf_register $sibling
      set nearest_gap $gap
    }
  }
  if {$leaf_register eq ""} {
    error "functional ECO: no clock leaf left for [$inst getName]"
  }
  set latest [start_arrival $leaf_register]
  set leaf [[$leaf_register findITerm CLK] getNet]
  if {[dict exists $new_leaves $inst]} {
    set leaf [dict get $new_leaves $inst]
  } else {
    dict incr leaf_use $leaf
  }
  set scan_enable [[$leaf_register findITerm SE] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $scan_enable
  dict set touched $leaf 1
  dict set touched $scan_enable 1

  set next ""
  set count 0
  foreach flop $flops {
    if {[dict get $chain_of $flop] ni $open} {
      continue
    }
    set gap 0
    foreach neighbour [list $flop [previous_flop $flop]] {
      if {$neighbour ne ""} {
        set gap [expr {max($gap, abs([start_arrival $neighbour] - $latest), \
          abs([start_arrival $neighbour fast] - [start_arrival $leaf_register fast]))}]
      }
    }
    if {$next eq "" || $gap < $best} {
      set next $flop
      set best $gap
    }
    if {[incr count] == 32} {
      break
    }
  }
  if {$next eq ""} {
    error "functional ECO: no chain may take [$inst getName]"
  }
  set chain [dict get $chain_of $next]
  set next_si [$next findITerm SI]
  set net [$next_si getNet]
  [$inst findITerm SI] connect $net
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  dict set touched $net 1
  dict set chain_of $inst $chain
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  incr left -1
  puts [format "functional ECO: %s on leaf %s at %.1f ps, in chain %d ahead of %s, at most %.1f ps apart" \
    [$inst getName] [[[$inst findITerm CLK] getNet] getName] $latest $chain [$next getName] $best]
}
puts "functional ECO: chains of [join $lengths {, }] flops after"
global_connect

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set start_cells $inst 1
  }
}
destroy_wires [dict keys $touched]
puts "functional ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
filler_placement $settings(eco_fill_cells)
global_connect
check_placement
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
extract_parasitics -for_timing {*}$extraction
record_progress eco_route 0 [router_violations $report_dir/drc.rpt]

# TIMING REPAIR
# Only new cells may change size: every start cell is marked as not to be touched while setup is
# repaired, so that a round sizes new cells and buffers only the paths that the change made. Hold
# repair only adds buffers, and may put one ahead of a start cell's pin. The fill makes way and
# comes back after, and the nets of every cell that is not a start cell are routed again.
set hold_buffer BUFx2_ASAP7_75t_L   ;# the smallest buffer that the repair uses for hold

proc misses {} {
  global settings
  expr {[worst_slack max slow] < 0 || [worst_slack min fast] < $settings(eco_hold_floor) \
    || [worst_slack min slow] < $settings(eco_hold_floor)}
}

proc new_cells {} {
  global start_cells
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells $inst] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set inst
  }
}

for {set round 1} {$round <= 3 && [misses]} {incr round} {
  global_route -start_incremental
  dict for {inst unused} $start_cells {
    $inst setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -setup_margin $settings(setup_margin)
  dict for {inst unused} $start_cells {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $settings(hold_margin)

  # An end that the repair leaves under the floor gets one more buffer ahead of its pin.
  foreach corner {fast slow} {
    with_output_to_variable text {
      report_checks -path_delay min -scenes $corner -group_path_count 100 -format end -digits 2 \
        -slack_max $settings(eco_hold_floor)
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\w+) \(\S+\)\s+\S+\s+\S+\s+-?[0-9.]+ \(} $line -> pin]} {
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
          -buffer_name eco_hold -net_name eco_hold
      }
    }
  }
  clear_fill [new_cells]
  legalize [new_cells]
  set nets {}
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  destroy_wires [lsort -unique $nets]
  global_route -end_incremental
  filler_placement $settings(eco_fill_cells)
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  extract_parasitics -for_timing {*}$extraction
  record_progress eco_round_$round 0 [router_violations $report_dir/drc.rpt]
}

# ROUTER VIOLATIONS
detailed_route -check_only -output_drc $report_dir/drc.rpt
set violations [router_violations $report_dir/drc.rpt]
check_antennas -report_file $report_dir/antenna.rpt
puts "functional ECO: [llength [new_cells]] cells added in all, fill aside"
save_stage 8_eco

extract_parasitics -for_timing {*}$extraction
report_stage 8_eco
record_progress eco 0 $violations
