define_corners slow
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set failures {}

# queries that match nothing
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
# a port or pin that check_setup lists still counts as timed where a set_max_delay gives it a finite slack
set report [file join $::env(FLOW_CHECK_DIR) [file rootname [file tail $sdc]].setup.txt]
check_setup -verbose > $report
set file [open $report]
set heading ""
set listed 0
foreach line [split [read $file] \n] {
  if { [string trim $line] eq "" } continue
  if { ![string is space [string index $line 0]] } {
    if { $heading ne "" && $listed == 0 } {
      lappend failures "$sdc: $heading"
    }
    set heading [string trim $line]
    set listed 0
    continue
  }
  incr listed
  set name [string trim $line]
  set object [get_ports -quiet $name]
  if { [llength $object] == 0 } {
    set object [get_pins -quiet $name]
  }
  if { [llength $object] == 1 } {
    set slack [get_property $object slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e20 } continue
  }
  lappend failures "$sdc: $heading $name"
}
close $file
if { $heading ne "" && $listed == 0 } {
  lappend failures "$sdc: $heading"
}


foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "constraints of $sdc checked"
