define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# timing on the parasitics that sign-off extracted from this layout
set parasitics $::env(FLOW_PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

# margins above zero are for trying the repair on a layout that meets timing
set ::margin [dict create setup $::env(FLOW_ECO_SETUP_MARGIN) hold $::env(FLOW_ECO_HOLD_MARGIN)]

proc worst_slack {delay corner} {
  get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack
}
proc misses {} {
  set found {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack $delay $corner]
      utl::info FLW 901 [format "%s at %s: worst slack %.1f ps" $check $corner $slack]
      if { $slack < [dict get $::margin $check] } {
        lappend found "$check/$corner"
      }
    }
  }
  set limits [with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }]
  if { [regexp {VIOLATED} $limits] } {
    lappend found limits
  }
  return $found
}

set before [misses]
if { [llength $before] } {
  utl::info FLW 902 "repairing [join $before {, }]"
  set cells_before [llength [get_cells -quiet -filter "ref_name !~ FILLER*"]]

  remove_fillers
  global_route -start_incremental
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design
  repair_timing -setup -setup_margin [dict get $margin setup]
  # delay cells for hold, as in the clock tree step
  set delay_cells {HB*xp67_ASAP7_75t_*}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin [dict get $margin hold] -hold_missed_only
  set_dont_use $delay_cells

  # only new and resized cells move, so the rest keeps its wires
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_ECO_DRC) -verbose 1
  filler_placement $::env(FLOW_FILL_CELLS)
  global_connect
  set cells_after [llength [get_cells -quiet -filter "ref_name !~ FILLER*"]]
  utl::info FLW 903 "[expr { $cells_after - $cells_before }] cells more after the repair, fillers aside"
} else {
  utl::info FLW 904 "nothing to repair: the database is written unchanged"
}

write_db $::env(FLOW_ECO_DATABASE)
write_sdc $::env(FLOW_ECO_SDC)
