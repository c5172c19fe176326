foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

# The port budgets count from the mean clock arrival, which the constraints read from the timer, so the extracted
# parasitics are read before the constraints. They are read again after them, because a net whose timing the
# constraints already asked for keeps its reduced model when a later command changes its load.
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# early and late derates, with the common clock path credited
set_operating_conditions -analysis_type on_chip_variation

set delay $::env(FLOW_PATH_DELAY)
set report [open $::env(FLOW_TABLES_PATHS) w]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_full_name $clock]
}

proc write_paths {report query paths} {
  if {![llength $paths]} {
    puts $report [join [list untimed $query] \t]
  }
  foreach path $paths {
    puts $report [join [list path $query [format %.6f [expr {[$path slack] * 1e9}]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [$path check_role]] \t]
  }
}

proc ui_nanoseconds {value} {
  if {![string is double -strict $value]} {
    return -
  }
  return [format %.6f [expr {[sta::time_ui_sta $value] * 1e9}]]
}

# mean clock arrival of the flip-flops of each clock, for comparison with the macro pins
foreach clock [all_clocks] {
  set count 0
  set sum 0.0
  foreach pin [all_registers -edge_triggered -clock [get_full_name $clock] -clock_pins] {
    set arrival [get_property $pin arrival_${delay}_rise]
    if {[string is double -strict $arrival]} {
      incr count
      set sum [expr {$sum + [sta::time_ui_sta $arrival]}]
    }
  }
  if {$count} {
    set mean [format %.6f [expr {$sum / $count * 1e9}]]
    puts $report [join [list register_clock [get_full_name $clock] $count $mean] \t]
  }
}

puts $report [join [list worst [format %.6f [expr {[sta::worst_slack_cmd $delay] * 1e9}]]] \t]

# worst path to every endpoint
write_paths $report all [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]

# worst path from each input and to each output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -sort_by_slack -group_path_count 1]
  write_paths $report port:$name [lrange $paths 0 0]
}

# each macro: functional inputs, read data, and the bist command and compare registers of its wrapper
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $cell]
  set wrapper [regsub {\.[^.]*$} $name {}]
  set inputs {}
  set clock_pin {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    } else {
      lappend inputs $pin
    }
  }
  set commands [get_cells -quiet "${wrapper}.command_*"]
  set compare [get_cells -quiet "${wrapper}.bist_fail*"]
  if {$clock_pin eq "" || ![llength $commands] || ![llength $compare]} {
    error "macro $name: no clock pin, or no bist command or compare register named ${wrapper}.command_* and ${wrapper}.bist_fail*"
  }
  puts $report [join [list macro $name [get_property $cell ref_name] $wrapper] \t]

  # clock at the macro pin and at its driver, rising edge, late in setup and early in hold sessions; the timer
  # gives each slew in the thresholds of its own pin's library, which differ between the macro and cell views
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set driver_name [get_full_name $driver]
    set driver_slew [ui_nanoseconds [get_property $driver slew_${delay}]]
  } else {
    set driver_name -
    set driver_slew -
  }
  puts $report [join [list macro_clock $name [get_property $clock_pin lib_pin_name] $driver_name \
    [ui_nanoseconds [get_property $clock_pin arrival_${delay}_rise]] \
    [ui_nanoseconds [get_property $clock_pin slew_${delay}]] $driver_slew] \t]

  set timed 0
  foreach pin $inputs {
    if {[llength [find_timing_paths -to $pin -path_delay $delay]]} {
      incr timed
    }
  }
  puts $report [join [list macro_inputs $name $timed [llength $inputs]] \t]

  write_paths $report macro_in:$name \
    [lrange [find_timing_paths -to $inputs -path_delay $delay -sort_by_slack -group_path_count 1] 0 0]
  write_paths $report macro_out:$name \
    [find_timing_paths -from $clock_pin -path_delay $delay -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
  write_paths $report bist_in:$name \
    [lrange [find_timing_paths -from $commands -to $inputs -path_delay $delay -sort_by_slack -group_path_count 1] 0 0]
  write_paths $report bist_out:$name \
    [lrange [find_timing_paths -from $clock_pin -to $compare -path_delay $delay -sort_by_slack -group_path_count 1] 0 0]
}

# where the inputs that the exceptions start from can reach
foreach name $::env(FLOW_TRACE_PORTS) {
  foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
    puts $report [join [list reach $name [get_full_name $pin]] \t]
  }
}

puts $report end
close $report
