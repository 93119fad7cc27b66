source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS
# The registers that drive or take a stream port are held in a strip at its edge, so the port
# paths stay short whatever the tree and the logic behind them do. Inputs reach their registers
# through two gates at most (a handshake and an enable), outputs come straight from theirs.
proc port_registers {pattern direction gates} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne $direction} {
      continue
    }
    set front [list [list [$bterm getNet] 0]]
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach entry $front {
        lassign $entry net passed
        foreach iterm [$net getITerms] {
          if {$direction eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master]} {
            lappend found $inst
            continue
          }
          set cost [expr {[regexp {^(BUF|INV)} $master] ? 0 : 1}]
          if {$passed + $cost > $gates} {
            continue
          }
          foreach other [$inst getITerms] {
            if {($direction eq "OUTPUT" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [list [$other getNet] [expr {$passed + $cost}]]
            }
          }
        }
      }
      set front $next
    }
  }
  lsort -unique $found
}

# Only the group's cells may stand in a region, so each strip is as wide as its registers need.
proc edge_region {name edge insts} {
  global block dbu settings
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set width [expr {int(ceil($area / $height / $settings(port_strip_fill) / $step)) * $step}]
  set width [expr {max($width, round($settings(port_strip_least) * $dbu))}]
  if {$edge eq "west"} {
    set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
  } else {
    set box [list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "%s: %d registers in a strip %.2f um wide" $name [llength $insts] [expr {double($width) / $dbu}]]
}

edge_region west_ports west [concat [port_registers s_axis_* INPUT 2] [port_registers s_axis_* OUTPUT 0]]
edge_region east_ports east [concat [port_registers m_axis_* INPUT 2] [port_registers m_axis_* OUTPUT 0]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $settings(place_density) -random_seed $settings(place_seed)

estimate_parasitics -placement
report_stage 4_gplace
save_stage 4_gplace
