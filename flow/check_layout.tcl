read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set failures {}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } continue
  set box [$inst getBBox]
  set name [$inst getName]
  # unrotated or mirrored about the vertical axis only
  if { [$inst getOrient] ni {R0 MY} } {
    lappend failures "$name is turned or flipped ([$inst getOrient])"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "$name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name reaches out of the core"
  }
  if { [$inst getPlacementStatus] ne "FIRM" } {
    lappend failures "$name is not fixed"
  }
}
if { [catch { check_placement -verbose -report_file_name [file join $::env(FLOW_CHECK_DIR) placement.txt] } message] } {
  lappend failures "check_placement: $message"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr loose
    }
  }
}
if { $loose } {
  lappend failures "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file [file join $::env(FLOW_CHECK_DIR) $net.grid.txt] } message] || !$message } {
    lappend failures "check_power_grid -net $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "macros, placement and supplies checked"
