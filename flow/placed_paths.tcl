foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

# ideal clocks at placement, propagated once the tree is built
set ::clock_tree_built [expr { $::env(FLOW_STAGE) ne "place" }]
read_sdc $::env(FLOW_MODE_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_WIRE_RC)
if { $::env(FLOW_STAGE) eq "place" } {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(FLOW_RC_RULES) -for_timing
}

# instance paths carry the top's prefix in a wrapper
set top [ord::get_db_block]
set prefix ""
foreach inst [$top getInsts] {
  if { [regexp {^(.*\.)u_hyp_queue\.} [$inst getName] -> scope] } {
    set prefix $scope
    break
  }
}

proc registers {pattern} {
  set cells [get_cells -quiet "$::prefix$pattern"]
  if { [llength $cells] == 0 } {
    utl::error FLW 901 "no register matches $::prefix$pattern"
  }
  return $cells
}

proc location {pin} {
  set name [get_full_name $pin]
  set port [[ord::get_db_block] findBTerm $name]
  if { $port ne "NULL" } {
    set box [$port getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# worst slack of a group, and the longest start-to-end distance among its worst paths, one path an endpoint
set report [open $::env(FLOW_PATHS_REPORT) w]
puts $report [format "%-44s %6s %9s %9s  %s" group paths "slack_ps" "far_um" "worst path"]
proc group {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -sort_by_slack]
  if { [llength $paths] == 0 } {
    utl::error FLW 902 "no timed path in group $name"
  }
  set worst [lindex $paths 0]
  set far 0.0
  foreach path $paths {
    lassign [location [get_property $path startpoint]] x0 y0
    lassign [location [get_property $path endpoint]] x1 y1
    set far [expr { max($far, abs($x1 - $x0) + abs($y1 - $y0)) }]
  }
  puts $::report [format "%-44s %6d %9.1f %9.1f  %s -> %s" $name [llength $paths] [get_property $worst slack] $far \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

group "pose pins to channel registers" [get_ports {dsp_pose_valid dsp_pose_data[*]}] [all_registers -data_pins]
group "dsp_result_ready to result hold enables" [get_ports dsp_result_ready] [all_registers -data_pins]
set lanes [llength [get_cells -quiet "${prefix}u_proj\[*\].u_lane.busy*"]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  group "queue pose register to lane $lane control" [registers "u_hyp_queue.pose\[*\]*"] \
    [registers "u_proj\[$lane\].*"]
}
set busy {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend busy {*}[registers "u_proj\[$lane\].u_lane.busy*"]
}
group "lanes_ready to pose_start" $busy [registers "u_hyp_queue.*"]
set tables [get_pins -quiet "${prefix}u_track_mem_c*.u_macro/rd_out*"]
for {set lane 0} {$lane < $lanes} {incr lane} {
  group "track-table read data to lane $lane" $tables [registers "u_proj\[$lane\].*"]
}
set best {}
foreach camera {0 1 2 3} {
  lappend best {*}[registers "u_assoc\[$camera\].u_lane.best_*"]
}
group "association compare-and-select loop" $best $best
close $report
