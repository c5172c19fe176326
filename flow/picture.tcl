foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# macro clock gates, found as the drivers of the macro clock pins
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } continue
  set clock_pin [$inst findITerm clk]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } continue
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend gates [centre [$iterm getInst]]
    }
  }
}

# spare clusters by the number in their names, and the spare clock gate
set clusters [dict create]
set spare_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_(\d+)_} $name -> cluster] } {
    dict lappend clusters $cluster [centre $inst]
  } elseif { $name eq "spare_clock_gate" } {
    lappend spare_gates [centre $inst]
  }
}
puts "macro clock gates [llength $gates], spare clusters [dict size $clusters],\
  spare clock gates [llength $spare_gates]"

# the cells are a few pixels wide at this resolution and lie under the routing, so labels drawn over the routing
# mark them; labels need the GUI, which runs here on the offscreen platform and closes after the image
gui::show {
  foreach point $gates {
    gui::add_label {*}$point "\u25a0" center magenta 12
  }
  dict for {cluster points} $clusters {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] / [llength $points] }]
      set y [expr { $y + [lindex $point 1] / [llength $points] }]
    }
    gui::add_label $x $y "\u25c6" center orange 14
  }
  foreach point $spare_gates {
    gui::add_label {*}$point "\u25a0" center orange 12
  }

  # without the supply mesh and physical cells
  save_image -resolution $::env(FLOW_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(FLOW_PICTURE)
} false
