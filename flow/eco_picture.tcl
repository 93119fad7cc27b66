source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(PICTURE_DEF)

# ECO NETS ONLY
# This copy of the layout keeps the wires of the nets that the ECO changed and drops every other
# wire and the supply grid, so that the branches show against the placed cells.
set block [ord::get_db_block]
set keep [dict create]
foreach name $::env(PICTURE_NETS) {
  dict set keep $name 1
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $keep [$net getName]]} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  } else {
    odb::dbWire_destroy $wire
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {5.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / $dbu}
}]
puts "picture: [dict size $keep] nets, area $area um"
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/Physical/Fill\ cell false} [file normalize $::env(PICTURE)]
