source $::env(FLOW_OUTLINE)
lassign [dict get $::outline die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $::outline core] core_x0 core_y0 core_x1 core_y1

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 500 "no master $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# channel widths; rows shorter than 14 um get no taps, and the rows keep 2 um from each macro
set pair_channel 18.0
set lane_channel 24.0
set decoder_channel 40.0
set queue_channel 18.0
# the least clear width in front of any macro pin edge, for its BIST multiplexers, hold buffers and pin access
set pin_channel 18.0
set south_band 20.0
# stacked macros keep a gap, or the router cannot reach the corner pin beside the next macro's obstruction
set stack_gap 1.0

# a level with its own arrangement sets its channels and options in its folder
set model_beside_queue 0
set mapped_pins 0
set level_geometry [file join [file dirname [info script]] $::env(FLOW_LEVEL) geometry.tcl]
if { [file exists $level_geometry] } {
  source $level_geometry
}

# west band
lassign [master_size fakeram_256x64] blob_w blob_h
set column_a $core_x0
set column_b [expr { $column_a + $blob_w + $pair_channel }]
set column_c [expr { $column_b + $blob_w }]
set west_band_x1 [expr { $column_c + $blob_w }]
set west_band_y0 [expr { $core_y1 - 3 * $blob_h - 2 * $stack_gap }]

# centre
lassign [master_size fakeram7_128x64] table_w table_h
lassign [master_size fakeram7_256x32] history_w history_h
set table_x [expr { $west_band_x1 + $lane_channel }]
set history_left [expr { $table_x + $table_w }]
set history_right [expr { $history_left + $history_w + $decoder_channel }]
set centre_y0 [expr { $core_y0 + $south_band }]

# north band
lassign [master_size fakeram7_64x256] queue_w queue_h
set queue_x [expr { $core_x1 - $queue_w }]
set queue_y [expr { $core_y1 - $queue_h }]
set lanes_x0 [expr { $west_band_x1 + $lane_channel }]
set lanes_x1 [expr { $queue_x - $queue_channel }]

# projection lanes, one LED model copy each
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {(?:^|\.)u_model_mem_l[0-9]+\.u_macro$} [$inst getName]] } {
    incr lanes
  }
}

# with two lanes, lane 0's model copy stands at the east end of the north band beside the queue channel, lane 1's at
# the east edge under the queue, both with their pin edge facing west to their lane, and the result port takes the
# rest of the north band under the result pins
set result_centre [expr { ($lanes_x0 + $lanes_x1) / 2.0 }]
if { $lanes == 2 } {
  set model_x0 [expr { $lanes_x1 - $table_w }]
  set model_x1 [expr { $core_x1 - $table_w }]
  set model_y1 [expr { $queue_y - $stack_gap - $table_h }]
  set result_centre [expr { ($lanes_x0 + $model_x0) / 2.0 }]
}

