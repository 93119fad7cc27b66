source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(PICTURE_DEF)

# The supply grid, its pins and the tap columns cover the whole block and would hide the rest, so this copy
# of the layout loses them before it is drawn.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}

# SPARE CELLS
# A spare group is a few sites wide, well under a pixel here, so each is framed by a wire on M3 of a
# net made only in this copy.
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M3]
set margin [expr {round(2.0 * $dbu)}]
set line [expr {round(0.8 * $dbu)}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set groups $group $bounds
}
set frames [odb::dbNet_create $block spare_frames]
$frames setSpecial
set wire [odb::dbSWire_create $frames ROUTED]
dict for {group bounds} $groups {
  lassign $bounds x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
  odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
  odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
  odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
}
puts "picture: [dict size $groups] spare groups framed"

save_image -width $::env(PICTURE_WIDTH) -display_option {Instances/Physical/Fill\ cell false} [file normalize $::env(PICTURE)]
