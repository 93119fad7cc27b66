source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $settings(cell_vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $settings(macros) {
  read_lef $platform/lef/$macro.lef
}
