source [file join [file dirname [info script]] geometry.tcl]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc span {centre width low high} {
  set x0 [expr { max($low, $centre - $width / 2.0) }]
  set x1 [expr { min($high, $x0 + $width) }]
  set x0 [expr { $x1 - $width }]
  format "%.3f-%.3f" $x0 $x1
}

set edge_low [expr { $die_x0 + 2.0 }]
set edge_high [expr { $die_x1 - 2.0 }]

# north edge: poses over the queue channel, results over the lanes
set pose_pins [list dsp_pose_valid dsp_pose_ready {*}[bus dsp_pose_data 256]]
set pose_centre [expr { $queue_x - $queue_channel / 2.0 }]
set_io_pin_constraint -pin_names $pose_pins -region top:[span $pose_centre 30.0 $edge_low $edge_high]
set_io_pin_constraint -pin_names $pose_pins -group -order

set result_data [bus dsp_result_data 256]
set result_pins [list {*}[lrange $result_data 0 127] dsp_result_valid dsp_result_ready {*}[lrange $result_data 128 end]]
set_io_pin_constraint -pin_names $result_pins -region top:[span $result_centre 48.0 $edge_low $edge_high]
set_io_pin_constraint -pin_names $result_pins -group -order

# west edge: blob stream
set blob_pins [list blob_valid blob_ready {*}[bus blob_camera 2] {*}[bus blob_data 64]]
set blob_centre [expr { ($west_band_y0 + $core_y1) / 2.0 }]
set_io_pin_constraint -pin_names $blob_pins -region left:[span $blob_centre 40.0 $edge_low [expr { $die_y1 - 2.0 }]]
set_io_pin_constraint -pin_names $blob_pins -group -order

# south edge: clocks, resets, bist and axi
set south_centre [expr { ($die_x0 + $die_x1) / 2.0 }]
set_io_pin_constraint -pin_names {clk aclk rst_n aresetn} -region bottom:[span $south_centre 4.0 $edge_low $edge_high]
set_io_pin_constraint -pin_names {bist_mode bist_done bist_fail} -region bottom:[span [expr { $south_centre - 12.0 }] 6.0 $edge_low $edge_high]
set axi_pins {}
foreach port [get_ports s_axi_*] {
  lappend axi_pins [get_name $port]
}
lappend axi_pins irq
set_io_pin_constraint -pin_names $axi_pins -region bottom:[format "%.3f-%.3f" [expr { $south_centre + 8.0 }] [expr { $edge_high - 8.0 }]]

# scan pins below their chain's strip of the die
set chains 16
set strip [expr { ($die_x1 - $die_x0) / $chains }]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr { $die_x0 + ($chain + 0.5) * $strip }]
  set_io_pin_constraint -pin_names "scan_in\[$chain\]" -region bottom:[span [expr { $centre - 2.0 }] 1.0 $edge_low $edge_high]
  set_io_pin_constraint -pin_names "scan_out\[$chain\]" -region bottom:[span [expr { $centre + 2.0 }] 1.0 $edge_low $edge_high]
}
set_io_pin_constraint -pin_names {scan_en scan_mode} -region bottom:[span [expr { $south_centre - 20.0 }] 4.0 $edge_low $edge_high]

# a released level keeps its released pins, placed one by one; a new level has them placed within the regions above
set frozen [file join [file dirname [info script]] pins $::env(FLOW_LEVEL).tcl]
if { [file exists $frozen] } {
  source $frozen
} else {
  place_pins -hor_layers M6 -ver_layers M5
}

# pins mapped from another outline must still stand over the queue channel and over the lanes
if { $mapped_pins } {
  foreach {prefix centre} [list dsp_pose $pose_centre dsp_result $result_centre] {
    set xs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match ${prefix}* [$bterm getName]] } {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend xs [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
          }
        }
      }
    }
    set placed [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
    if { abs($placed - $centre) > 1.0 } {
      utl::error FLW 508 [format "%s pins are centred at %.3f um, the floorplan wants %.3f" $prefix $placed $centre]
    }
  }
}
