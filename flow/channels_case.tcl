# the channel check on the floorplan as built, then with the model copy moved into the queue's pin channel
read_db $::env(FLOW_DATABASE)
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]

set faults [pin_channel_faults $pin_channel]
if { [llength $faults] } {
  puts "FAIL the floorplan as built: [join $faults {; }]"
  exit 1
}
puts "pass the floorplan as built: every macro pin edge faces a clear channel of $pin_channel um"

foreach inst [$block getInsts] {
  if { [regexp {u_queue_mem\.u_macro$} [$inst getName]] } {
    set queue $inst
  }
  if { [regexp {u_model_mem_l0\.u_macro$} [$inst getName]] } {
    set model $inst
  }
}
set box [$queue getBBox]
set x [expr { [$box xMin] - [ord::microns_to_dbu [expr { $pin_channel / 2 }]] - [[$model getMaster] getWidth] }]
$model setPlacementStatus PLACED
$model setLocation $x [$box yMin]

set faults [pin_channel_faults $pin_channel]
if { [lsearch -glob $faults "[$queue getName]: [$model getName] stands *"] >= 0 } {
  puts "pass the moved macro is refused: [join $faults {; }]"
  exit 0
}
puts "FAIL the model copy in the queue's pin channel was not refused: [join $faults {; }]"
exit 1
