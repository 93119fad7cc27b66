source [file join [file dirname [info script]] setup.tcl]

load_netlist $::env(SYNTH_NETLIST)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# MACROS BY MASTER
proc find_macro {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Instances are told apart by the wrapper's name in their hierarchical path.
proc macro_named {insts wrapper} {
  foreach inst $insts {
    if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper among [lmap inst $insts {$inst getName}]"
}

set port_channel [find_macro fakeram_256x128]
set beam         [find_macro fakeram7_64x256]
set descriptors  [find_macro fakeram7_128x64]
set ldl          [find_macro fakeram_256x64]
if {[llength $port_channel] != 2 || [llength $beam] != 1 || [llength $descriptors] != 1 || [llength $ldl] != 4} {
  error "expected 2, 1, 1 and 4 macros, found [llength $port_channel], [llength $beam], [llength $descriptors] and [llength $ldl]"
}
set u_pc0 [macro_named $port_channel u_pc0]
set u_pc1 [macro_named $port_channel u_pc1]
set u_bd  [lindex $beam 0]
set u_hd  [lindex $descriptors 0]
foreach index {0 1 2 3} {
  set u_ld$index [macro_named $ldl u_ld$index]
}

# MACRO SIZES
set pc_width    [expr {double([[$u_pc0 getMaster] getWidth]) / $dbu}]
set pc_height   [expr {double([[$u_pc0 getMaster] getHeight]) / $dbu}]
set hd_height   [expr {double([[$u_hd getMaster] getHeight]) / $dbu}]
set bd_width    [expr {double([[$u_bd getMaster] getWidth]) / $dbu}]
set bd_height   [expr {double([[$u_bd getMaster] getHeight]) / $dbu}]
set ld_width    [expr {double([[$u_ld0 getMaster] getWidth]) / $dbu}]
set ld_height   [expr {double([[$u_ld0 getMaster] getHeight]) / $dbu}]
set gap         $settings(macro_gap)
set column_width [expr {max(2 * $ld_width, $bd_width)}]
set pair_width  [expr {2 * $pc_width}]
set pair_span   [expr {$pc_height + $gap + $hd_height}]
set column_span [expr {2 * $ld_height + $bd_height + 2 * $gap}]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
# Each cell's area also counts toward its column: the west column (ingest strip and port-channel
# pair), the east bay, or the lane bay, which takes every cell that the other two do not name.
set cell_area 0.0
set macro_area 0.0
array set column_area {west 0.0 lane 0.0 east 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[info exists settings(west_column_cells)] && [matches_any [$inst getName] $settings(west_column_cells)]} {
    set column west
  } elseif {[matches_any [$inst getName] $settings(east_bay_cells)]} {
    set column east
  } else {
    set column lane
  }
  set column_area($column) [expr {$column_area($column) + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $settings(core_utilization)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $settings(site)]
  if {$site ne "NULL" && $site ne ""} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin [snap $settings(core_margin) $row_height]
puts [format "netlist area by column: west %.1f, lane bay %.1f, east bay %.1f um2" \
  $column_area(west) $column_area(lane) $column_area(east)]

# COLUMN DEMAND
# A column needs its cells' placed area at the placement density and the pin channels that global
# placement keeps clear. The west column keeps its width and lends what it leaves to the lane bay.
proc column_widths {height} {
  global settings column_area pc_height hd_height bd_height ld_height pair_width pair_span column_width column_span
  set density $settings(place_density)
  set growth $settings(placed_growth)
  set channel $settings(pin_channel)
  set west_demand [expr {$column_area(west) * $growth / $density}]
  set west_room [expr {$settings(ingest_width) * $height - $channel * $pc_height + $pair_width * ($height - $pair_span)}]
  set west_surplus [expr {max(0.0, $west_room - $west_demand)}]
  set column_room [expr {$column_width * ($height - $column_span)}]
  set lane [expr {($column_area(lane) * $growth / $density + $channel * ($pc_height + $hd_height + $bd_height + 2 * $ld_height)
                   - $west_surplus - $column_room) / $height}]
  set east [expr {($column_area(east) * $growth / $density + $channel * 2 * $ld_height) / $height}]
  list $lane $east [expr {$west_room - $west_demand}]
}

# The die keeps the aspect ratio. Sized by utilization, the core is found from
# (a h - 2 m)(h - 2 m) = core area; sized by demand, from the columns' widths at each height.
set fixed_width [expr {$settings(ingest_width) + $pair_width + $column_width}]
if {[llength $settings(core_size)] == 2} {
  lassign $settings(core_size) core_width core_height
} elseif {$settings(column_sizing) eq "demand"} {
  set aspect $settings(die_aspect)
  set low 50.0
  set high 1000.0
  for {set step 0} {$step < 60} {incr step} {
    set core_height [expr {($low + $high) / 2}]
    lassign [column_widths $core_height] lane east
    if {$fixed_width + $lane + $east + 2 * $margin > $aspect * ($core_height + 2 * $margin)} {
      set low $core_height
    } else {
      set high $core_height
    }
  }
  set core_height [expr {ceil($high / (2 * $row_height)) * 2 * $row_height}]
  lassign [column_widths $core_height] lane east
  set core_width [expr {$fixed_width + ceil($lane / $site_width) * $site_width + ceil($east / $site_width) * $site_width}]
} else {
  set aspect $settings(die_aspect)
  set linear [expr {2 * $margin * (1 + $aspect)}]
  set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * (4 * $margin ** 2 - $core_area))) / (2 * $aspect)}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {$aspect * $die_height - 2 * $margin}]
}
set core_height [snap $core_height [expr {2 * $row_height}]]
set core_width [snap $core_width $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.1f um2), starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$settings(column_sizing) eq "demand"} {
  lassign [column_widths $core_height] lane east spare
  puts [format "demand at this height: lane bay %.2f um, east bay %.2f um, west column %+.1f um2 spare" $lane $east $spare]
}

# A stack with its halos must fit the core less two pin channels, as it would standing centred.
foreach {what span} [list "port-channel pair with u_hd" $pair_span "macro column" $column_span] {
  if {$span + 2 * $settings(macro_halo) > $core_height - 2 * $settings(pin_channel)} {
    error [format "the %s is %.2f um tall with its halos, more than the core's %.2f less two channels" \
      $what [expr {$span + 2 * $settings(macro_halo)}] $core_height]
  }
}

initialize_floorplan -site $settings(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# MACRO ROWS
# West to east: ingest strip, port-channel pair, lane bay, macro column, east bay. The bays split
# what is left of the width by a fixed share, or the east bay takes what its demand asks.
set free_width [expr {$core_width - $settings(ingest_width) - $pair_width - $column_width}]
if {$settings(column_sizing) eq "demand"} {
  set east_bay [expr {ceil([lindex [column_widths $core_height] 1] / $site_width) * $site_width}]
  set lane_bay [expr {$free_width - $east_bay}]
} else {
  set lane_bay [snap [expr {$free_width * $settings(lane_share)}] $site_width]
  set east_bay [expr {$free_width - $lane_bay}]
}
puts [format "widths: ingest %.2f, port-channel pair %.2f, lane bay %.2f, macro column %.2f, east bay %.2f, core %.2f um" \
  $settings(ingest_width) $pair_width $lane_bay $column_width $east_bay $core_width]
if {$settings(ingest_width) < $settings(pin_channel)} {
  error "the ingest strip is narrower than a pin channel"
}
if {$lane_bay < $settings(bay_min_width) || $east_bay < $settings(bay_min_width)} {
  error [format "the macro rows do not fit: lane bay %.2f and east bay %.2f um, at least %.2f each" \
    $lane_bay $east_bay $settings(bay_min_width)]
}

set x_core $margin
set y_core $margin
set y_middle [expr {$y_core + $core_height / 2}]
set x_pc0 [expr {$x_core + $settings(ingest_width)}]
set x_pc1 [expr {$x_pc0 + $pc_width}]
set x_column [expr {$x_pc1 + $pc_width + $lane_bay}]
# Both stacks stand about the core's middle, or on its south edge, which leaves one room north of
# each stack.
if {$settings(stack_align) eq "south"} {
  set y_pc $y_core
  set y_lower $y_core
  set y_bd [expr {$y_lower + $ld_height + $gap}]
} else {
  set y_pc  [expr {$y_middle - $pc_height / 2}]
  set y_bd [expr {$y_middle - $bd_height / 2}]
  set y_lower [expr {$y_bd - $gap - $ld_height}]
}
set y_upper [expr {$y_bd + $bd_height + $gap}]

# Pins face the ingest (u_pc0), the lanes (u_pc1, u_hd, u_bd, u_ld0, u_ld1) or the solver (u_ld2, u_ld3).
place_macro -macro_name [$u_pc0 getName] -location [list $x_pc0 $y_pc] -orientation R0
place_macro -macro_name [$u_pc1 getName] -location [list $x_pc1 $y_pc] -orientation MY
place_macro -macro_name [$u_hd getName]  -location [list $x_pc1 [expr {$y_pc + $pc_height + $gap}]] -orientation MY
place_macro -macro_name [$u_bd getName]  -location [list $x_column $y_bd] -orientation R0
place_macro -macro_name [$u_ld0 getName] -location [list $x_column $y_upper] -orientation R0
place_macro -macro_name [$u_ld2 getName] -location [list [expr {$x_column + $ld_width}] $y_upper] -orientation MY
place_macro -macro_name [$u_ld1 getName] -location [list $x_column $y_lower] -orientation R0
place_macro -macro_name [$u_ld3 getName] -location [list [expr {$x_column + $ld_width}] $y_lower] -orientation MY
foreach inst [list $u_pc0 $u_pc1 $u_hd $u_bd $u_ld0 $u_ld1 $u_ld2 $u_ld3] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-28s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# PIN-FACE CHANNELS
# A soft blockage in front of each pin face keeps global placement out, so hold buffers and
# pin access find room there later; legalization and repair may still use it.
set channel [expr {round($settings(pin_channel) * $dbu)}]
foreach inst [list $u_pc0 $u_pc1 $u_hd $u_bd $u_ld0 $u_ld1 $u_ld2 $u_ld3] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  $blockage setSoft
}

# ROWS AND TAPS
tapcell -distance $settings(tap_distance) \
  -tapcell_master $settings(tap_cell) -endcap_master $settings(tap_cell) \
  -halo_width_x $settings(macro_halo) -halo_width_y $settings(macro_halo)

# PINS
proc track_position {layer_name along start end index count} {
  # Centre of the index-th of count pins spread over start..end, on a track of the layer.
  global block dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$along eq "y"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  }
  set position [expr {$start + ($end - $start) * ($index + 0.5) / $count}]
  set tracks [expr {round(($position * $dbu - $origin) / double($step))}]
  expr {($origin + $tracks * $step) / double($dbu)}
}

proc place_edge {names edge layer start end} {
  global die_width die_height
  set count [llength $names]
  set index 0
  foreach name $names {
    switch $edge {
      west  { set location [list 0 [track_position $layer y $start $end $index $count]] }
      east  { set location [list $die_width [track_position $layer y $start $end $index $count]] }
      north { set location [list [track_position $layer x $start $end $index $count] $die_height] }
      south { set location [list [track_position $layer x $start $end $index $count] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc span {share length} {
  list [expr {$length * (1 - $share) / 2}] [expr {$length * (1 + $share) / 2}]
}

set west_pins [concat [port_names s_axis_tdata*] [port_names s_axis_tuser*] s_axis_tlast s_axis_tvalid s_axis_tready]
place_edge $west_pins west $settings(stream_pin_layer) {*}[span $settings(west_pin_span) $die_height]
set east_pins [concat [port_names m_axis_tdata*] m_axis_tlast m_axis_tvalid m_axis_tready]
place_edge $east_pins east $settings(stream_pin_layer) {*}[span $settings(east_pin_span) $die_height]

# One scan pin per eighth of the edge, so each chain runs down its own stripe of the core.
set chains $settings(scan_chains)
set north_pins {}
set south_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend north_pins "scan_in\[$chain\]"
  lappend south_pins "scan_out\[$chain\]"
}
place_edge $north_pins north $settings(control_pin_layer) 0 $die_width
place_edge $south_pins south $settings(control_pin_layer) 0 $die_width
set quarter [expr {$die_width / (2 * $chains)}]
place_edge {clk}     north $settings(control_pin_layer) [expr {$die_width / 2 - $quarter}] [expr {$die_width / 2 + $quarter}]
place_edge {scan_en} north $settings(control_pin_layer) [expr {$die_width / 2 + $quarter}] [expr {$die_width / 2 + 3 * $quarter}]
place_edge {rst_n}   south $settings(control_pin_layer) [expr {$die_width / 2 - $quarter}] [expr {$die_width / 2 + $quarter}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 1_floorplan
