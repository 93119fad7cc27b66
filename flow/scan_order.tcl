# Sourced by the clock tree stage once the tree stands and the constraints are read again.
#
# A shift hop whose capturing flop is clocked later than its launching flop by more than the
# flop's clock-to-output needs hold buffers, and before this step most such hops crossed from one
# clock-gate branch to another. Each chain therefore keeps its flops but visits them one clock leaf
# at a time, the leaves in falling order of their arrival at the slow corner and the flops of a leaf
# in serpentine order. Leaves within 10 ps of each other, taken as equal, still needed thousands of
# hold buffers, so the order is strict, at the cost of longer hops between leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($settings(scan_band) * $dbu)}]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The scan input that a net feeds, also behind the repeaters that placement put on a shared net.
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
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

# LEAF ARRIVALS
set leaf_arrival [dict create]
proc leaf_arrival {net} {
  global leaf_arrival
  if {![dict exists $leaf_arrival $net]} {
    set driver [$net getFirstOutput]
    dict set leaf_arrival $net [rise_arrival [pin_name $driver] slow]
  }
  dict get $leaf_arrival $net
}

set top_y [[$block getCoreArea] yMax]
set traced 0
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
  # TRACE
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set si [next_scan_pin $head_net]
  set first_net [$si getNet]
  while {$si ne ""} {
    set inst [$si getInst]
    lappend flops $inst
    set si [next_scan_pin [[$inst findITerm QN] getNet]]
  }
  set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan chain $chain: scan_out\[$chain\] has no port buffer"
  }
  set tail [input_pin $port_buffer]
  incr traced [llength $flops]

  # ORDER
  set keyed {}
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {($top_y - ([$box yMin] + [$box yMax]) / 2) / $band}]
    lappend keyed [list $inst [leaf_arrival $leaf] [$leaf getName] $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lsort -real -decreasing -index 1 [lsort -index 2 [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]]]

  # STITCH
  set net $first_net
  set previous ""
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set leaf [lindex $entry 2]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  $tail disconnect
  $tail connect $net
  puts [format "scan order: chain %d, %d flops over %d leaves" $chain [llength $order] \
    [llength [lsort -unique [lmap entry $order {lindex $entry 2}]]]]
}
set scan_flops [llength [lmap inst [$block getInsts] {
  if {[is_scan_flop $inst]} { set inst } else { continue }
}]]
if {$traced != $scan_flops} {
  error "scan order: the chains hold $traced of $scan_flops scan flops"
}
puts "scan order: $hops_before hops between clock leaves before, $hops_after after"
