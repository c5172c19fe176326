define_corners slow
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set failures {}

# constraints: every query matches something, and check_setup finds no gap
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set sdc $::env(FLOW_CHECK_SDC)
read_sdc $sdc
foreach query $::unmatched {
  lappend failures "$sdc: $query matches nothing"
}
set report [file join $::env(FLOW_CHECK_DIR) [file rootname [file tail $sdc]].setup.txt]
check_setup -verbose > $report
if { [file size $report] > 0 } {
  lappend failures "$sdc: check_setup finds gaps, listed in $report"
}


foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "constraints of $sdc checked"
