source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(EXPORT_STAGE)
set block [ord::get_db_block]

# Taps and other cells without function stay out of every netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

# The copy for the equivalence check has no scan outputs, which the design as written leaves at 0.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_EQUIV_NETLIST)
