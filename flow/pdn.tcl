source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values args} {
  lassign $values width pitch spacing
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -spacing $spacing \
    -offset [expr {$pitch / 4}] {*}$args
}

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 carry them, and the M8/M9 mesh holds the block's supply pins on M9.
# M6 and M8 both run east to west, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -pitch $settings(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -pitch $settings(rail_pitch) -offset 0 -followpins
strap core M5 $settings(m5_strap)
strap core M6 $settings(m6_strap)
strap core M7 $settings(m7_strap)
strap core M8 $settings(m8_strap)
strap core M9 $settings(m9_strap)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 to M7 and from M8 to M9 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $settings(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings(m8_m9_cut_pitch)

# MACRO GRID
# The SRAMs' supply rails run east to west on M4, so M5 straps across each macro pick them up.
define_pdn_grid -name macros -macro -cells $settings(macros) -voltage_domains CORE \
  -halo [lrepeat 4 $settings(macro_halo)]
strap macros M5 $settings(m5_strap)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
