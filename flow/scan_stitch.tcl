# Sourced by the placement stage once the flops have places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $settings(scan_chains)

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# CHAINS
# Each chain takes one stripe of the core, west to east, and runs north to south in serpentine bands.
set flops [lsort -integer -index 1 $flops]
set top_y [lindex [[$block getCoreArea] yMax] 0]
set band [expr {round($settings(scan_band) * $dbu)}]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  set keyed {}
  foreach flop $stripe {
    lassign $flop inst x y
    set row [expr {($top_y - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }

  # The scan output leaves its placeholder net, and a tie cell that drove nothing else goes.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set readers 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          $iterm disconnect
          set in_use 0
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set in_use 1
            }
          }
          if {!$in_use} {
            odb::dbInst_destroy $driver
          }
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
}
puts "scan: $count flops in $chains chains of [join $lengths {, }]"
