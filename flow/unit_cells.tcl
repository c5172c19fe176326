# every standard cell that carries logic, with the unit that it serves: a cell named in a unit's scope belongs to it,
# and any other cell to the unit of the nearest named cell that it drives, or of the output port that it drives
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

proc scope_of {name} {
  if { ![regexp {^([^.]+)\.} $name -> scope] } {
    return ""
  }
  regsub {\\?\[.*} $scope {} scope
  return $scope
}

set cells {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } continue
  if { [$master getType] ne "BLOCK" } {
    lappend cells $inst
  }
  set scope [scope_of [$inst getName]]
  if { $scope ne "" } {
    set unit([$inst getId]) $scope
    lappend queue $inst
  }
}

# output ports by interface
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } continue
  set port [$bterm getName]
  set owner ports
  foreach {pattern scope} {dsp_result* u_result_port dsp_pose* u_hyp_queue blob_* u_blob_ingest s_axi_* u_axi irq u_regs} {
    if { [string match $pattern $port] } {
      set owner $scope
      break
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && ![info exists unit([$driver getId])] } {
      set unit([$driver getId]) $owner
      lappend queue $driver
    }
  }
}

# breadth first against the signal flow, through signal nets only
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set owner $unit([$inst getId])
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
    if { [[$iterm getNet] getSigType] ne "SIGNAL" } continue
    foreach source [[$iterm getNet] getITerms] {
      if { ![$source isOutputSignal] } continue
      set driver [$source getInst]
      if { [[$driver getMaster] getType] eq "BLOCK" || [info exists unit([$driver getId])] } continue
      set unit([$driver getId]) $owner
      lappend queue $driver
    }
  }
}

set out [open $::env(FLOW_UNIT_CELLS) w]
puts $out "cell\tunit\tx\ty\tarea"
foreach inst $cells {
  set master [$inst getMaster]
  set owner [expr { [info exists unit([$inst getId])] ? $unit([$inst getId]) : "-" }]
  set box [$inst getBBox]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.4f" [$inst getName] $owner \
    [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] \
    [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]]
}
close $out
utl::info FLW 520 "[llength $cells] cells written to $::env(FLOW_UNIT_CELLS)"
