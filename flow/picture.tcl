source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $settings(cell_vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $settings(macros) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DIR)/5_place.def

# The supply straps and pins would hide the cells, so this copy of the layout loses them before it is drawn.
foreach net [[ord::get_db_block] getNets] {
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
save_image -resolution 0.1 [file normalize $::env(PICTURE)]
