# the block as the soc sees it: its abstract and one liberty view, around a wrapper of the same ports
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(FLOW_LIBERTY)
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_LEF)
read_verilog $::env(FLOW_WRAPPER)
link_design maputo_cta_soc

# Clocks, uncertainty, case analysis, drivers and loads come from the mode's hand-off SDC. Its port delays name
# registers inside the block and are replaced by the SoC's side of the budgets. The clock pins get no driver, so
# that each clock edge reaches the block's pins at time 0.
# The Liberty arcs are written without on-chip variation, so the block's own derates are applied to them here, as the
# SoC must. The memories' wider derate is left out, because no port path passes a macro.
set file [open $::env(FLOW_VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set clock_ports {}
foreach line [split $text "\n"] {
  if { [regexp {^create_clock .*\[get_ports \{?([^\}\]]+)\}?\]} $line -> port] } {
    lappend clock_ports $port
  }
}
foreach line [split $text "\n"] {
  if { ![regexp {^(\S+)} $line -> command]
       || $command ni {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate} } {
    continue
  }
  if { $command eq "set_timing_derate" && [string match {*get_lib_cells*} $line] } {
    continue
  }
  if { $command eq "set_driving_cell" && [regexp {\[get_ports \{?([^\}\]]+)\}?\]} $line -> port]
       && $port in $clock_ports } {
    continue
  }
  eval $line
}
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SOC_SDC)

# one row per port and check: slack, and the setup or hold time at the pin of an input or the clock-to-output of an
# output; a port with neither path nor constant value is reported as such
set report [open $::env(FLOW_READBACK) w]
puts $report "port\tcheck\tslack_ps\tpin_ps"
foreach direction {input output} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction"] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend ports $port
    }
  }
  foreach {check delay} {setup max hold min} {
    set found {}
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths $side $ports -path_delay $delay -endpoint_path_count 1 -group_path_count 100000] {
      if { $direction eq "input" } {
        set port [get_full_name [get_property $end startpoint]]
        set pin [expr {[$end margin] * 1e12}]
      } else {
        set port [get_full_name [get_property $end endpoint]]
        set pin [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
      }
      set slack [expr {[$end slack] * 1e12}]
      if { ![dict exists $found $port] || $slack < [lindex [dict get $found $port] 0] } {
        dict set found $port [list $slack $pin]
      }
    }
    foreach port $ports {
      set name [get_full_name $port]
      if { [dict exists $found $name] } {
        lassign [dict get $found $name] slack pin
        puts $report [format "%s\t%s\t%.2f\t%.2f" $name $check $slack $pin]
      } else {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        puts $report "$name\t$check\t[expr {$value in {0 1} ? "constant $value" : "no path"}]\t-"
      }
    }
  }
}
close $report
