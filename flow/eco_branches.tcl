source [file join [file dirname [info script]] lefs.tcl]
set_thread_count $::env(THREADS)

# SCRATCH DESIGN
# Every net near the branches is special here, so the router treats its wires as fixed.
read_def $::env(SCRATCH_DEF)

# A net that gains a branch came in with its old wires as special wiring, which marked it special.
# It is routed as a signal net again, and its old wires stay fixed.
set block [ord::get_db_block]
set file [open [file rootname $::env(SCRATCH_DEF)].branches]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no branch net $name in the scratch design"
  }
  $net clearSpecial
  $net setSigType SIGNAL
}
close $file

# BRANCHES
# Only M1 to M5 take new wires, so the masks of M6 and above stay release 2.0's.
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $::env(BRANCH_DRC) -bottom_routing_layer M1 -top_routing_layer M5 -verbose 1
write_def $::env(ROUTED_DEF)
