foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# worst ends of each clock pair, and the slack of each end that another session listed
set count $::env(FLOW_END_COUNT)
set delay $::env(FLOW_PATH_DELAY)
set report [open $::env(FLOW_ENDS_REPORT) w]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set paths [find_timing_paths -path_delay $delay -from $launch -to $capture \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $report [format "%s\t%s\t%s\t%s\t%.2f" [get_name $launch] [get_name $capture] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
close $report

if { [info exists ::env(FLOW_ENDS_LIST)] } {
  set listed [open $::env(FLOW_ENDS_LIST)]
  set report [open $::env(FLOW_ENDS_LISTED) w]
  while { [gets $listed line] >= 0 } {
    lassign [split $line "\t"] launch capture start end
    set pin [get_pins -quiet $end]
    if { $pin eq "" } {
      set pin [get_ports $end]
    }
    set path [lindex [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to $pin \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if { $path eq "" } {
      puts $report [format "%s\t%s\t%s\t%s\tnone" $launch $capture $start $end]
    } else {
      puts $report [format "%s\t%s\t%s\t%s\t%.2f" $launch $capture $start $end [get_property $path slack]]
    }
  }
  close $report
}
