source [file join [file dirname [info script]] backend.tcl]

load_backend_stage 5_place
set block [ord::get_db_block]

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

# LEGALIZE THE TREE
# The arrivals that the SRAM taps aim at are read on the tree as it will stay: buffered, legalized,
# globally routed and timed late at SS. Placement estimates put the SRAM branch's long wires 25 ps
# slower against the registers than extraction after routing.
proc tree_parasitics {{route 1}} {
  global settings
  if {$settings(tree_estimate) eq "placement"} {
    estimate_parasitics -placement
    return
  }
  if {$route} {
    foreach {layer adjustment} $settings(layer_adjustment) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
  }
  estimate_parasitics -global_routing
}

detailed_placement
read_clocked_constraints
tree_parasitics
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins]
set leaf_mean [report_register_arrivals $register_pins $port_pins "before the SRAM branch"]

# SRAM BRANCH
# The SRAMs hang on a branch of their own off the root buffer's output, so that the register nets gain
# one pin in all and none of the taps' load. The branch runs through a trunk of buffers beside the
# root to one buffer a group of SRAMs, and each SRAM has a tap buffer beside its gate's clock pin.
set port_net [[$block findBTerm clk] getNet]
set root_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
if {[llength $root_loads] != 1} {
  error "clock port drives [llength $root_loads] pins, not the root buffer alone"
}
set root [[lindex $root_loads 0] getInst]
set source_net [[output_pin $root] getNet]
lassign [pin_position [output_pin $root]] root_x root_y
set dbu [$block getDbUnitsPerMicron]

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A net is never named after an instance, since parasitics name a net's inner nodes NET:N and
# readers take these for pins of an instance of that name.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set trunk_master [[ord::get_db] findMaster $settings(sram_trunk_buffer)]
set feed $source_net
for {set stage 0} {$stage < $settings(sram_trunk_stages)} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master sram_trunk_$stage]
  place_near $buffer [expr {$root_x + 2.0 * ($stage + 1)}] $root_y
  [input_pin $buffer] connect $feed
  set feed [clock_net sram_clock_trunk_$stage]
  [output_pin $buffer] connect $feed
}

set tap_master [[ord::get_db] findMaster [lindex $settings(sram_clock_buffers) end]]
set group_buffers {}
set sram_taps {}
foreach {group patterns} $settings(sram_clock_groups) {
  set members {}
  foreach iterm $sram_clock_pins tap_pin $sram_tap_pins {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend members [list $iterm $tap_pin]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "SRAM clock group $group matches no SRAM"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [pin_position [lindex $member 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $members]}]
  set group_y [expr {$sum_y / [llength $members]}]

  # The group buffer stands part of the way out, so that neither of its wires is long enough to slow
  # the edge past the tree's slew limit.
  set group_buffer [odb::dbInst_create $block $tap_master sram_group_$group]
  set group_net [clock_net sram_clock_$group]
  [input_pin $group_buffer] connect $feed
  [output_pin $group_buffer] connect $group_net
  place_near $group_buffer [expr {$root_x + $settings(sram_group_share) * ($group_x - $root_x)}] \
    [expr {$root_y + $settings(sram_group_share) * ($group_y - $root_y)}]
  lappend group_buffers $group $group_buffer

  foreach member $members {
    lassign $member iterm tap_pin
    set macro [$iterm getInst]
    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    set net [clock_net ${name}_clock]
    [input_pin $buffer] connect $group_net
    [output_pin $buffer] connect $net
    $tap_pin connect $net
    lassign [pin_position $tap_pin] x y
    place_near $buffer [expr {$x + 1.0}] $y
    if {$tap_pin ne $iterm} {
      replace_cell [[$tap_pin getInst] getName] $settings(sram_gate_cell)
    }
    lappend sram_taps [list $iterm $tap_pin $buffer $group]
  }
}
if {[llength $sram_taps] != [llength $sram_clock_pins]} {
  error "[expr {[llength $sram_clock_pins] - [llength $sram_taps]}] SRAMs are in no clock group"
}

detailed_placement
tree_parasitics

# BRANCH SIZES
# Each group buffer's size is chosen with the best tap sizes under it, so that the group's SRAMs come
# nearest the lead ahead of the mean register arrival. The root's new load moves the registers a
# little, so the mean is read again and the sizes chosen again until it settles within 5 ps.
proc sram_arrival {iterm} {
  rise_arrival [pin_name $iterm] slow
}

proc fit_taps {members target} {
  global settings
  set total 0.0
  foreach member $members {
    lassign $member iterm tap_pin buffer
    set best_error 1e9
    foreach size $settings(sram_clock_buffers) {
      replace_cell [$buffer getName] $size
      tree_parasitics 0
      set error [expr {abs([sram_arrival $iterm] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $size
      }
    }
    replace_cell [$buffer getName] $best
    set total [expr {$total + $best_error * $best_error}]
  }
  return $total
}

set pass 0
while 1 {
  incr pass
  set target [expr {$leaf_mean - $settings(sram_clock_lead)}]
  puts [format "clock tree: pass %d, SRAM target %.1f ps at SS" $pass $target]
  foreach {group group_buffer} $group_buffers {
    set members [lsearch -all -inline -index 3 $sram_taps $group]
    set best_total 1e12
    foreach size $settings(sram_clock_buffers) {
      replace_cell [$group_buffer getName] $size
      set total [fit_taps $members $target]
      if {$total < $best_total} {
        set best_total $total
        set best $size
      }
    }
    replace_cell [$group_buffer getName] $best
    fit_taps $members $target
  }
  detailed_placement
  tree_parasitics
  set mean [report_register_arrivals $register_pins $port_pins "with the SRAM branch, pass $pass"]
  set moved [expr {abs($mean - $leaf_mean)}]
  set leaf_mean $mean
  if {$moved < 5.0 || $pass == $settings(sram_clock_passes)} {
    break
  }
}

# The estimate that the run record sets beside the routed figures.
foreach entry $sram_taps {
  lassign $entry iterm tap_pin buffer group
  set arrival [sram_arrival $iterm]
  set gate_delay [expr {$tap_pin eq $iterm ? 0.0 : $arrival - [rise_arrival [pin_name $tap_pin] slow]}]
  puts [format "clock tree: %s by %s and %s at %.1f ps, gate %.1f ps, lead %.1f ps" [pin_name $iterm] \
    [[[lindex [dict get $group_buffers $group] 0] getMaster] getName] [[$buffer getMaster] getName] \
    $arrival $gate_delay [expr {$leaf_mean - $arrival}]]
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
