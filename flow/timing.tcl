define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DATABASE)

# ideal clocks before the tree, propagated after it
set stage $::env(FLOW_STAGE)
set ::clock_tree_built [expr { $stage ne "place" }]
read_sdc $::env(FLOW_MODE_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# wires estimated from the placement or the global routes, or extracted from the detailed routes
source $::env(FLOW_WIRE_RC)
if { $stage in {place cts} } {
  estimate_parasitics -placement
} elseif { $stage eq "grt" } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_guides $::env(FLOW_GUIDES)
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(FLOW_RC_RULES) -for_timing
}

# worst setup and hold of each corner first, then the paths
set report [open $::env(FLOW_TIMING_REPORT) w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    puts $report [format "%-5s %-4s %8.1f  %s" $check $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
set report $::env(FLOW_TIMING_REPORT)
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
