# after global placement: each macro's clock gate beside its clock pin, the spare cells, then the scan chains
set hooks [file dirname [info script]]
source [file join $hooks macro_clocks.tcl]

# the gate stands in the row beside the pin edge, clear of the macro's row halo; legalization moves it at most a few
# sites, so the wire from the gate to the 25 fF pin stays a few microns long
set halo [ord::microns_to_dbu 2.5]
foreach pair [macro_clock_gates] {
  lassign $pair macro gate
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set box [$macro getBBox]
  set master [$gate getMaster]
  if { [$macro getOrient] eq "MY" } {
    set gate_x [expr { [$box xMax] + $halo }]
  } else {
    set gate_x [expr { [$box xMin] - $halo - [$master getWidth] }]
  }
  $gate setLocation $gate_x [expr { round($y) - [$master getHeight] / 2 }]
  $gate setPlacementStatus PLACED
  utl::info FLW 815 "[$gate getName] beside the clock pin of [$macro getName]"
}

source [file join $hooks spares.tcl]
source [file join $hooks scan_stitch.tcl]
