source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS
# The registers that drive or take a stream port are held in a strip at its edge, so the port
# paths stay short whatever the tree and the logic behind them do. Inputs reach their registers
# through two gates at most (a handshake and an enable), outputs come straight from theirs.
proc port_registers {pattern direction gates} {
  global block dbu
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

# UNIT BAYS
# The lane bay lies between the port-channel pair's pin channel and the macro column, the east bay
# east of the macro column, both over the core's full height. A bay named in bay_regions holds its
# units after a first free placement, which is then refined with the regions in place.
proc macro_box {master_pattern} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "unit bays: no macro $master_pattern"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  list $x0 $x1
}

# A region keeps out every cell that is not in its group, so the group takes the bay's own units
# and every other cell that the free placement put inside the bay.
proc unit_bay {name x0 x1 patterns others} {
  global block dbu
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [free_cells] {
    lassign $cell inst centre
    if {[matches_any [$inst getName] $patterns] || (![matches_any [$inst getName] $others] && $centre >= $x0 && $centre <= $x1)} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "%s: %d cells between x %.2f and %.2f um" $name $count [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

set channel [expr {round($settings(pin_channel) * $dbu)}]
lassign [macro_box fakeram_256x128] pair_west pair_east
lassign [macro_box fakeram*_256x64] column_west column_east
set lane_bay [list [expr {$pair_east + $channel}] $column_west]
# The east port strip is a region of its own, so the bay stops at it.
set strip [lindex [[$block findRegion east_ports] getBoundaries] 0]
set east_bay [list [expr {$column_east + $channel}] [$strip xMin]]
# GLOBAL PLACEMENT
global_placement -timing_driven -density $settings(place_density) -random_seed $settings(place_seed)

if {[llength $settings(bay_regions)]} {
  set all_units [concat $settings(lane_bay_cells) $settings(east_bay_cells)]
  foreach bay $settings(bay_regions) {
    set own $settings(${bay}_cells)
    unit_bay $bay {*}[set $bay] $own [lmap pattern $all_units {expr {$pattern in $own ? [continue] : $pattern}}]
  }
  global_placement -incremental -timing_driven -density $settings(place_density) -random_seed $settings(place_seed)
  join_regions
}

# BAY SHARES
# The share of each bay's units whose cells' centres lie inside it, by cell area.
proc bay_share {name x0 x1 patterns} {
  global block dbu
  set inside 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set total [expr {$total + $area}]
    if {$centre >= $x0 && $centre <= $x1} {
      set inside [expr {$inside + $area}]
    }
  }
  puts [format "bay share: %.1f%% of the %s cells' area inside x %.2f to %.2f um" \
    [expr {$total > 0 ? 100 * $inside / $total : 0}] $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
foreach bay {lane_bay east_bay} {
  bay_share $bay {*}[set $bay] $settings(${bay}_cells)
}

# ROOM SHARES
# With both macro stacks on the core's south edge, the room north of each stack is given to named
# units. The share of the cells' area in the room that they hold is reported.
proc room_share {name room patterns} {
  global block dbu
  lassign $room x0 y0 x1 y1
  set named 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $area}]
    if {[matches_any [$inst getName] $patterns]} {
      set named [expr {$named + $area}]
    }
  }
  puts [format "room share: %.1f%% of the %.1f um2 of cells in the room %s belong to %s" \
    [expr {$total > 0 ? 100 * $named / $total : 0}] [expr {$total / $dbu / $dbu}] $name [join $patterns {, }]]
}
if {$settings(stack_align) eq "south"} {
  set core [$block getCoreArea]
  set hd_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[string match fakeram7_128x64 [[$inst getMaster] getName]] ? [[$inst getBBox] yMax] : 0}}]]
  set column_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[string match fakeram*_256x64 [[$inst getMaster] getName]] ? [[$inst getBBox] yMax] : 0}}]]
  room_share "north of u_hd" [list [$core xMin] $hd_top $pair_east [$core yMax]] $settings(north_room_cells)
  room_share "north of the macro column" [list $column_west $column_top $column_east [$core yMax]] \
    $settings(column_room_cells)
}

estimate_parasitics -placement
report_stage 4_gplace
save_stage 4_gplace
