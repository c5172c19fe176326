# the check of the clock tree hooks on a placed layout as built, then with one macro clock pin moved off its gate
source [file join [file dirname [info script]] macro_clocks.tcl]
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

if { [catch { macro_clock_gates } message] } {
  puts "FAIL the layout as built: $message"
  exit 1
}
puts "pass the layout as built: [llength [macro_clock_gates]] macros, each on its own gate"

# the first macro's clock pin joins the free-running clock net, as a tree builder that ignored the gate would leave it
set pair [lindex [macro_clock_gates] 0]
set pin [[lindex $pair 0] findITerm clk]
set clock [[[lindex $pair 1] findITerm CLK] getNet]
$pin disconnect
$pin connect $clock

if { [catch { macro_clock_gates } message] && [string match "*FLW-0812*" $message] } {
  puts "pass the moved pin is refused: $message"
  exit 0
}
puts "FAIL the moved pin of [[lindex $pair 0] getName] was not refused: $message"
exit 1
