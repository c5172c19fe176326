source [file join [file dirname [info script]] macro_clocks.tcl]

set block [ord::get_db_block]

# clock nets that pass only buffers and an even number of inverters from the clk port
proc free_running {net} {
  set inversions 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match INV* $master] } {
      incr inversions
    } elseif { ![string match BUF* $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  expr { [[lindex [$net getBTerms] 0] getName] eq "clk" && $inversions % 2 == 0 }
}

# register leaves of the tree, with the places of their clock pins
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if { $driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]] } continue
  if { [free_running $net] } {
    lappend leaves [list $driver $sinks]
  }
}

# each memory's gate joins the input net of the leaf buffer nearest to it, so that the gate's delay takes the place of
# the leaf's and the memory is clocked with the registers around it
foreach pin $::memory_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    foreach sink [lindex $leaf 1] {
      set gap [expr { abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) }]
      if { $gap < $distance } {
        set distance $gap
        set nearest [lindex $leaf 0]
      }
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 803 "no register leaf for [[$pin getInst] getName]"
  }
  $pin connect [[$nearest findITerm A] getNet]
  utl::info FLW 804 "[[$pin getInst] getName] clocked beside [$nearest getName], [format %.1f [expr { $distance / 1000.0 }]] um away"
}

# every memory clock pin still on its own gate, and every gate on the clock tree
foreach pair [macro_clock_gates] {
  set net [[[lindex $pair 1] findITerm CLK] getNet]
  if { $net eq "NULL" || ![free_running $net] } {
    utl::error FLW 807 "gate [[lindex $pair 1] getName] is not clocked from the clk tree"
  }
}
global_connect
detailed_placement

# port budgets count from the mean clock arrival at the registers, which the constraints find only once the tree
# exists, so they are read again here and before the timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# aclk has a shallow tree of its own; a chain of clock buffers at its pin brings its mean arrival to that of clk,
# because paths between the two clocks get one clk period and only 60 ps of hold uncertainty
set port [$block findBTerm aclk]
set core [$block getCoreArea]
set place [list [ord::dbu_to_microns [[$port getBBox] xMin]] [expr { [ord::dbu_to_microns [$core yMin]] + 1.0 }]]
set target [mean_clock_arrival clk slow]
set arrival [mean_clock_arrival aclk slow]
set step 0.0
set chain 0
while { $target - $arrival > $step / 2.0 } {
  insert_buffer -net [[$port getNet] getName] -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -location $place \
    -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  set step [expr { [mean_clock_arrival aclk slow] - $arrival }]
  set arrival [expr { $arrival + $step }]
  incr chain
  if { $step <= 0.0 || $chain > 30 } {
    utl::error FLW 805 "the aclk chain does not reach the clk arrival ($arrival against $target after $chain buffers)"
  }
}
detailed_placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 806 "mean clock arrival at $corner: clk [format %.1f [mean_clock_arrival clk $corner]],\
    aclk [format %.1f [mean_clock_arrival aclk $corner]] after $chain buffers"
}

# the platform bars its delay cells with every weak cell; hold repair alone may use them, for about twice the delay of
# a buffer of their area
set delay_cells {HB*xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
