foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set out [open $::env(FLOW_FLOORPLAN_DATA) w]

proc microns {rect} {
  set values {}
  foreach dbu [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    lappend values [format %.3f [ord::dbu_to_microns $dbu]]
  }
  return $values
}

puts $out "design [$block getName]"
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# macros, with the box of their signal pins to tell the pin edge
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } continue
    set box [$iterm getBBox]
    if { $pins eq {} } {
      set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pins x0 y0 x1 y1
      set pins [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    }
  }
  set pin_box [odb::Rect]
  $pin_box init {*}$pins
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [microns [$inst getBBox]] [microns $pin_box]"

  # the cell that drives the macro clock pin, which must be its own clock gate
  set clock_pin [$inst findITerm clk]
  set gate "- - 0 0 0 0"
  set clock_box [$inst getBBox]
  if { $clock_pin ne "NULL" } {
    set clock_box [$clock_pin getBBox]
    if { [$clock_pin getNet] ne "NULL" } {
      foreach iterm [[$clock_pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
          set gate "[$driver getName] [[$driver getMaster] getName] [microns [$driver getBBox]]"
        }
      }
    }
  }
  puts $out "gate [$inst getName] $gate [microns $clock_box]"
}

foreach blockage [$block getBlockages] {
  puts $out "blockage [expr { [$blockage isSoft] ? "soft" : "hard" }] [microns [$blockage getBBox]]"
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  puts $out "pin [$bterm getName] [microns [$bterm getBBox]]"
}

# standard cells that carry logic, without fillers and well taps, each with the top scope of its name below the
# derivative's wrapper instance
set prefix $::env(FLOW_INSTANCE_PREFIX)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } continue
  set name [$inst getName]
  if { $prefix ne "" && [string first $prefix $name] == 0 } {
    set name [string range $name [string length $prefix] end]
  }
  set scope -
  regexp {^([^.]+)\.} $name -> scope
  puts $out "cell [microns [$inst getBBox]] $scope"
  if { [string match spare_* $name] } {
    puts $out "spare $name [[$inst getMaster] getName] [microns [$inst getBBox]]"
  }
}

close $out
