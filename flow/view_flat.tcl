# the block flat on sign-off's parasitics, timed on the same port groups and budgets as its views
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

# The mode's constraints come without their driving cells, which the hand-off SDC then gives to the data inputs
# alone. As in the read-back, each clock edge reaches its pin at time 0, because a driver on the clock pins would
# move clk and aclk apart by a few ps and shift every path between them.
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_MODE_SDC)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $::env(FLOW_VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  if { [regexp {^set_driving_cell .*\[get_ports \{?([^\}\]]+)\}?\]} $line -> port] && $port ni $clock_ports } {
    eval $line
  }
}
set_propagated_clock [all_clocks]

# the port loads reach the extracted nets only when the parasitics are read after them
read_spef $::env(FLOW_SPEF)

# The mode's port delays count from a reference register, whose clock path this timer takes early for setup and late
# for hold. They are replaced by the budgets from the mean arrival itself, as the read-back applies them to the views.
foreach clock [all_clocks] {
  set ::mean_arrival([get_name $clock]) [mean_clock_arrival [get_name $clock]]
}
read_sdc $::env(FLOW_BUDGET_SDC)

# One query per port and check, because a register that two ports reach keeps only its worst path in a query over
# all of them, and the other port would read as unconstrained.
set report [open $::env(FLOW_READBACK) w]
foreach name [lsort [array names ::mean_arrival]] {
  puts $report [format "# mean clock arrival %s %.2f ps" $name $::mean_arrival($name)]
}
puts $report "port\tcheck\tslack_ps"
foreach direction {input output} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach port [get_ports -filter "direction == $direction"] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      if { $worst ne "" } {
        puts $report [format "%s\t%s\t%.2f" $name $check $worst]
      } else {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        puts $report "$name\t$check\t[expr {$value in {0 1} ? "constant $value" : "no path"}]"
      }
    }
  }
}
close $report
