# each macro's clock pin must be driven by its own wrapper's gate and by nothing else; returns {macro gate} pairs
proc macro_clock_gates {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } continue
    set macro [$inst getName]
    set pin [$inst findITerm clk]
    set net [expr { $pin eq "NULL" ? "NULL" : [$pin getNet] }]
    if { $net eq "NULL" } {
      utl::error FLW 811 "macro $macro has no clock net"
    }
    set gate ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      } else {
        incr loads
      }
    }
    set expected [regsub {\.u_macro$} $macro {.u_clock_gate.u_cell}]
    if { $gate eq "" || [$gate getName] ne $expected || ![string match ICG* [[$gate getMaster] getName]] } {
      set driver [expr { $gate eq "" ? "nothing" : "[$gate getName] ([[$gate getMaster] getName])" }]
      utl::error FLW 812 "clock pin of macro $macro is driven by $driver, not by its own gate $expected"
    }
    if { $loads != 1 || [llength [$net getBTerms]] > 0 } {
      utl::error FLW 813 "the gate of macro $macro drives [expr { $loads - 1 }] other pins"
    }
    lappend pairs [list $inst $gate]
  }
  if { [llength $pairs] == 0 } {
    utl::error FLW 814 "no macros"
  }
  return $pairs
}
