source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $out_dir/$::env(CHECK_STAGE).odb
set_wire_values
set_layers

# Every query in a constraint file must find something; an empty one is recorded here.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set mode $::env(CHECK_MODE)
set failures 0
read_sdc $::env(CHECK_SDC)
foreach entry $unmatched {
  puts "constraints: $mode: matches nothing: $entry"
  incr failures
}
estimate_parasitics -placement

# Shift holds every clock gate open by its test enable, which this timer does not pass, so
# registers behind the gates count as unclocked there and only the main mode is held to it.
if {$mode eq "func"} {
  set issues {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
} else {
  set issues {-multiple_clock -loops -generated_clocks}
}
with_output_to_variable report { check_setup -verbose {*}$issues }
set lines [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]
foreach line $lines {
  puts "constraints: $mode: $line"
}
if {[llength $lines] > 0} {
  incr failures
}
report_worst_slack -max -digits 1

if {$failures > 0} {
  error "constraints: $failures failures"
}
puts "constraints: $mode: clean"
