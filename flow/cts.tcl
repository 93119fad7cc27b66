source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 5_place
set block [ord::get_db_block]

# Latest rising arrival at a pin, in ps.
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

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the
# registers, so their clock inputs are taken off before it runs and joined to the register tree
# after. Each SRAM's clock comes through a gate of its own beside the pin, and the tap feeds the
# gate's clock input, so that the gate keeps stopping the macro's clock.
set sram_clock_pins {}
set sram_tap_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set tap_pin [[$driver getInst] findITerm CLK]
    } else {
      set tap_pin $iterm
    }
    lappend sram_clock_pins $iterm
    lappend sram_tap_pins $tap_pin
    $tap_pin disconnect
  }
}

# PORT BUFFERS
# Every port that switches needs a buffer between it and the logic. Outputs get one each, and
# inputs that reach anything but a single buffer get one too; scan_en is under case analysis,
# which buffer_ports passes over.
buffer_ports -outputs -buffer_cell $settings(port_buffer)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $settings(port_buffer) -buffer_name input_buffer \
    -net_name input
}

# CLOCK TREE
set_wire_rc -clock -layer $settings(clock_wire_layer)
estimate_parasitics -placement
set before_tree [dict create]
foreach inst [$block getInsts] {
  dict set before_tree [$inst getName] 1
}
clock_tree_synthesis -root_buf $settings(clock_root) -buf_list $settings(clock_buffers) \
  -max_slew $settings(clock_max_slew) -max_skew $settings(clock_max_skew)
set tree_cells [lmap inst [$block getInsts] {
  if {[dict exists $before_tree [$inst getName]]} { continue } else { set inst }
}]
puts "clock tree: [llength $tree_cells] cells"

# SRAM CLOCK TAPS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the point of the tree that
# brings the pin nearest to the lead ahead of the mean register arrival. This saves about that
# much hold padding at every SRAM input, at the cost of setup into the SRAM, and the read data
# still reach the capture flop beside the macro long after its hold. The buffer keeps the pin's
# 25 fF off the tree net. The lead is set on placement estimates at SS; routed, it reads larger
# at SS and about the same at FF, where hold binds.
set ::clock_tree_built 1
estimate_parasitics -placement
set leaf_mean [mean_clock_arrival clk slow]
set target [expr {$leaf_mean - $settings(sram_clock_lead)}]
puts [format "clock tree: mean register arrival %.1f ps at SS, SRAM target %.1f ps" $leaf_mean $target]

# The SRAMs run whenever the clock does, so only buffers ahead of every clock gate can feed them.
set free_nets [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    dict set free_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[output_pin $inst] getNet]
      }
    }
  }
  set nets $next
}

# A tap is a pin of a tree cell: a new branch from near it arrives about when the pin does.
set taps {}
foreach inst $tree_cells {
  foreach iterm [list [input_pin $inst] [output_pin $inst]] {
    if {$iterm ne "" && [$iterm getNet] ne "NULL" && [dict exists $free_nets [$iterm getNet]]} {
      lappend taps [list [$iterm getNet] [rise_arrival [pin_name $iterm] slow] [pin_position $iterm]]
    }
  }
}

set tap_master [[ord::get_db] findMaster [lindex $settings(sram_clock_buffers) end]]
set sram_taps {}
foreach iterm $sram_clock_pins tap_pin $sram_tap_pins {
  set macro [$iterm getInst]
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [output_pin $buffer] connect $net
  $tap_pin connect $net
  lassign [pin_position $tap_pin] x y
  set dbu [$block getDbUnitsPerMicron]
  if {$tap_pin eq $iterm} {
    set box [$macro getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / (2.0 * $dbu) ? -2.0 : 2.0}]
    set gate_delay 0
  } else {
    set side 1.0
    set gate_delay $settings(sram_gate_delay)
  }
  $buffer setLocation [expr {round(($x + $side) * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  # Candidates are the nearest tree nets that arrive early enough for a buffer, and the gate where
  # there is one, to follow; the buffer's size then sets the time within a level.
  set nearest [dict create]
  foreach tap $taps {
    lassign $tap tap_net arrival position
    if {$arrival < $target - $gate_delay - 100 || $arrival > $target - $gate_delay - 20} {
      continue
    }
    set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
    if {![dict exists $nearest $tap_net] || $distance < [dict get $nearest $tap_net]} {
      dict set nearest $tap_net $distance
    }
  }
  set candidates {}
  foreach {tap_net distance} [lsort -real -stride 2 -index 1 $nearest] {
    if {[llength $candidates] == $settings(sram_clock_candidates)} {
      break
    }
    lappend candidates $tap_net
  }
  [input_pin $buffer] connect [lindex $candidates 0]
  lappend sram_taps [list $iterm $buffer $candidates]
}

# The best tap and size by the timer, each SRAM in turn. A second pass sees the loads that
# the later choices of the first added to shared nets.
foreach entry [concat $sram_taps $sram_taps] {
  lassign $entry iterm buffer candidates
  set input [input_pin $buffer]
  set best_error 1e9
  foreach candidate $candidates {
    $input disconnect
    $input connect $candidate
    foreach size $settings(sram_clock_buffers) {
      replace_cell [$buffer getName] $size
      estimate_parasitics -placement
      set error [expr {abs([rise_arrival [pin_name $iterm] slow] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $candidate $size]
      }
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  replace_cell [$buffer getName] [lindex $best 1]
}

estimate_parasitics -placement
foreach entry $sram_taps {
  set iterm [lindex $entry 0]
  set arrival [rise_arrival [pin_name $iterm] slow]
  puts [format "clock tree: %s from %s by %s at %.1f ps, %.1f ps ahead" [pin_name $iterm] \
    [[[input_pin [lindex $entry 1]] getNet] getName] [[[lindex $entry 1] getMaster] getName] \
    $arrival [expr {$leaf_mean - $arrival}]]
}

# CONSTRAINTS AFTER THE TREE
read_clocked_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
record_progress cts_tree

# SCAN ORDER
source $flow_dir/scan_order.tcl
estimate_parasitics -placement
record_progress cts_order

# PORT STRIPS
# The strips held the port registers through placement. Hold buffers at the stream inputs join
# their group and can overfill a strip of the least width, so legalisation may now use the rows beside it.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# TIMING REPAIR
repair_timing -setup -setup_margin $settings(setup_margin)
repair_timing -hold -hold_margin $settings(hold_margin)
record_progress cts_repair

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement

# HOLD BUFFERS
report_hold_buffers

# SCAN ENABLE TREE
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set repeaters 0
set loads 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr repeaters
        lappend next [[output_pin $inst] getNet]
      } else {
        incr loads
      }
    }
  }
  set nets $next
  incr levels
}
puts "scan_en tree: $repeaters buffers and inverters in $levels levels, $loads loads"

report_clock_latency -digits 1
report_clock_skew -digits 1
report_stage 6_cts
record_progress cts
save_stage 6_cts_func
