source [file join [file dirname [info script]] macro_clocks.tcl]

# the platform's clock wire estimate is M2-like; the tree runs on M4 and above, so M5 is nearer
set_wire_rc -clock -layer M5

# the clock pins of the memories' gates leave the net while the tree is built and join the register tree afterwards,
# so that the tree builder does not give the gated memories a tree of their own
set ::memory_clock_pins {}
foreach pair [macro_clock_gates] {
  set pin [[lindex $pair 1] findITerm CLK]
  if { [$pin getNet] eq "NULL" } {
    utl::error FLW 801 "gate [[lindex $pair 1] getName] has no clock pin on a net"
  }
  lappend ::memory_clock_pins $pin
  $pin disconnect
}
utl::info FLW 802 "[llength $::memory_clock_pins] memory gate clock pins taken off the clock net"
