# Inputs come from the environment that tools.mk sets up.
set top        $::env(DESIGN_TOP)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_DIR)
set platform   $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first so that it sets the units and is preferred; the macros come last.
# Flops, latches and clock gates are LVT only.
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  if {$vt eq "LVT"} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# CELL CHOICE
# DFFHQx4 has no scan twin and the flops are swapped for SDFH after the floorplan, so only DFFHQN may be mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* TAPCELL* FILLER* DECAP*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and polarity so that sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Logic is optimised across the units' borders, but every cell keeps its unit's path in its name,
# so that the layout can group cells by unit.
set_keep_hierarchy -all -across
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# The kit's clock gates are instantiated in the wrapper and must survive even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# BUILD
# The rewrites that are hardest to prove are left out, so the equivalence check closes within CI's time.
synthesize -provable -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
write_netlist -flat -paths $out_dir/$top.v
