source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# memories by wrapper instance; a generate block around a wrapper only adds a scope to the path
set ::memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } continue
  if { ![regexp {(?:^|\.)(u_[a-z0-9_]+)\.u_macro$} [$inst getName] -> wrapper] } {
    utl::error FLW 504 "macro [$inst getName] is not the u_macro of a memory wrapper"
  }
  dict set ::memories $wrapper $inst
}

proc memory {wrapper master} {
  if { ![dict exists $::memories $wrapper] } {
    utl::error FLW 501 "no memory $wrapper.u_macro"
  }
  set inst [dict get $::memories $wrapper]
  if { [[$inst getMaster] getName] ne $master } {
    utl::error FLW 502 "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

# place_macro puts the pins on M4 tracks by rounding y to the nearest track, which can push a macro out of the core, so
# y is rounded down first
proc put {inst x y orient} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  set y [expr { floor($y / $pitch) * $pitch }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  keep_pin_access $inst
}

# a soft blockage in front of each pin edge keeps the global placer off the pins, while hold buffers and repair may
# still use it
set ::pin_strip 3.0
set ::row_halo 2.0
proc keep_pin_access {inst} {
  set box [$inst getBBox]
  set strip [ord::microns_to_dbu [expr { $::pin_strip + $::row_halo }]]
  if { [$inst getOrient] eq "MY" } {
    set x0 [$box xMax]
    set x1 [expr { $x0 + $strip }]
  } else {
    set x1 [$box xMin]
    set x0 [expr { $x1 - $strip }]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# west band
set blob_master fakeram_256x64
foreach {camera row} {0 1 1 2 2 3} {
  set y [expr { $core_y1 - $row * $blob_h - ($row - 1) * $stack_gap }]
  put [memory u_blob_mem_c${camera}_b0 $blob_master] $column_a $y MY
  put [memory u_blob_mem_c${camera}_b1 $blob_master] $column_b $y R0
}
foreach {bank row} {0 2 1 3} {
  put [memory u_blob_mem_c3_b$bank $blob_master] $column_c [expr { $core_y1 - $row * $blob_h - ($row - 1) * $stack_gap }] MY
}

# centre
set table_master fakeram7_128x64
set history_master fakeram7_256x32
for {set camera 0} {$camera < 4} {incr camera} {
  put [memory u_track_mem_c$camera $table_master] $table_x [expr { $centre_y0 + (3 - $camera) * ($table_h + $stack_gap) }] R0
}
foreach {camera x orient row} [list 0 $history_left MY 1 1 $history_left MY 0 2 $history_right R0 1 3 $history_right R0 0] {
  put [memory u_hist_mem_c$camera $history_master] $x [expr { $centre_y0 + $row * ($history_h + $stack_gap) }] $orient
}

# north band
put [memory u_queue_mem fakeram7_64x256] $queue_x $queue_y R0

set models [lsort -dictionary [lsearch -all -inline [dict keys $::memories] u_model_mem_l*]]
lassign [master_size $table_master] model_w model_h
if { $lanes == 2 } {
  put [memory u_model_mem_l0 $table_master] $model_x0 [expr { $core_y1 - $model_h }] R0
  put [memory u_model_mem_l1 $table_master] $model_x1 $model_y1 R0
} elseif { $model_beside_queue } {
  put [memory u_model_mem_l0 $table_master] [expr { $core_x1 - $model_w }] [expr { $queue_y - $stack_gap - $model_h }] R0
} else {
  set pairs [expr { ([llength $models] + 1) / 2 }]
  set row_w [expr { [llength $models] * $model_w + ($pairs - 1) * $lane_channel }]
  set x [expr { ($lanes_x0 + $lanes_x1 - $row_w) / 2 }]
  set index 0
  foreach path $models {
    put [memory $path $table_master] $x [expr { $core_y1 - $model_h }] [expr { $index % 2 ? "MY" : "R0" }]
    set x [expr { $x + $model_w + ($index % 2 ? $lane_channel : 0) }]
    incr index
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } continue
  if { [$inst getPlacementStatus] ne "FIRM" } {
    utl::error FLW 503 "[$inst getName] has no place in the floorplan"
  }
}

source [file join [file dirname [info script]] channels.tcl]
set faults [pin_channel_faults $pin_channel]
foreach fault $faults {
  utl::warn FLW 506 $fault
}
if { [llength $faults] } {
  utl::error FLW 505 "[llength $faults] macro pin edges lack a clear channel of $pin_channel um"
}
utl::info FLW 507 "every macro pin edge faces a clear channel of $pin_channel um"
