# Sourced by the scan stage, after the swap and before global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP
set group {}
set group_width 0
foreach {suffix name} $settings(spare_group) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend group $suffix $master
  incr group_width [$master getWidth]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spare cells: no clk or scan_en net"
}

# OBSTACLES
# Macros count with their halo. The pin-face channels are soft blockages and the port strips
# are made only at global placement, so both are kept clear here by hand.
set halo [expr {round($settings(macro_halo) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strip [expr {round($settings(port_strip) * $dbu)}]
lappend obstacles [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]]
lappend obstacles [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]]

# FREE PLACE
# The whole group goes into one row, on the site grid, in the nearest gap within reach of its grid point.
proc free_place {target_x target_y} {
  global block obstacles group_width settings dbu
  set reach [expr {round($settings(spare_reach) * $dbu)}]
  set nearby {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$y1 > $target_y - $reach && $y0 < $target_y + $reach} {
      lappend nearby $box
    }
  }
  set best ""
  set best_cost ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    set dy [expr {abs(($row_y0 + $row_y1) / 2 - $target_y)}]
    if {$dy > $reach} {
      continue
    }
    set step [$row getSpacing]
    set origin [$row_box xMin]
    set blocked {}
    foreach box $nearby {
      lassign $box x0 y0 x1 y1
      if {$y1 > $row_y0 && $y0 < $row_y1} {
        lappend blocked [list $x0 $x1]
      }
    }
    lappend blocked [list [$row_box xMax] [$row_box xMax]]
    set gap_start $origin
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      set low [expr {$origin + int(ceil(double($gap_start - $origin) / $step)) * $step}]
      set high [expr {$origin + int(floor(double(min($x0, [$row_box xMax]) - $group_width - $origin) / $step)) * $step}]
      if {$low <= $high} {
        set wanted [expr {$target_x - $group_width / 2}]
        set x [expr {$origin + int(round(double(max($low, min($high, $wanted)) - $origin) / $step)) * $step}]
        set x [expr {max($low, min($high, $x))}]
        set cost [expr {abs($x + $group_width / 2 - $target_x) + $dy}]
        if {abs($x + $group_width / 2 - $target_x) <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
          set best [list $row $x]
          set best_cost $cost
        }
      }
      set gap_start [expr {max($gap_start, $x1)}]
    }
  }
  return $best
}

# GRID
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {$settings(spare_pitch) * $dbu}]
set columns [expr {max(1, round($core_width / $pitch))}]
set rows [expr {max(1, round($core_height / $pitch))}]

set groups 0
set cells 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
    set target_y [expr {[$core yMin] + round(($row_index + 0.5) * $core_height / $rows)}]
    set place [free_place $target_x $target_y]
    if {$place eq ""} {
      continue
    }
    lassign $place row x
    set y [[$row getBBox] yMin]
    set start $x

    # PLACE AND TIE
    # Each tie cell drives every logic input of the cells after it, up to the next tie cell, so a
    # group holds both constants for a later metal fix.
    # Repair would give every tied pin a tie cell of its own and may size or drop an unloaded
    # gate, so the tie nets and all cells but the flop are dont_touch. The flop stays open,
    # because the stitch and the clock tree reconnect its pins.
    set prefix "spare_${column}_${row_index}"
    set tie_net ""
    set tie_nets {}
    set members {}
    foreach {suffix master} $group {
      set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
      lappend members $inst
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr cells
      if {[string match TIE* [$master getName]]} {
        set level [expr {[string match TIEHI* [$master getName]] ? "high" : "low"}]
        set tie_net [odb::dbNet_create $block "${prefix}_$level"]
        lappend tie_nets $tie_net
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $scan_enable }
          SI      {}
          default {
            if {$tie_net eq ""} {
              error "spare cells: $prefix has no tie cell ahead of [$inst getName]"
            }
            $iterm connect $tie_net
          }
        }
      }
    }
    foreach inst $members {
      if {[$inst findITerm SI] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    lappend obstacles [list $start $y $x [[$row getBBox] yMax]]
    incr groups
  }
}

# SUMMARY
set all_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr all_cells
  }
}
puts [format "spare cells: %d groups, %d cells (%.2f%% of cells)" $groups $cells [expr {100.0 * $cells / $all_cells}]]
if {$groups == 0} {
  error "spare cells: no group found room"
}
