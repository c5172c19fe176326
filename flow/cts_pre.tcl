# the platform's clock wire estimate is M2-like; the tree runs on M4 and above, so M5 is nearer
set_wire_rc -clock -layer M5

# memory clock pins leave the net while the tree is built and join the register tree afterwards
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } continue
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 801 "memory [$inst getName] has no clock pin on a net"
  }
  lappend ::memory_clock_pins $pin
  $pin disconnect
}
utl::info FLW 802 "[llength $::memory_clock_pins] memory clock pins taken off the clock net"
