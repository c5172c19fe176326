# every macro pin edge must face a channel of at least the given width, inside the core and clear of every other
# macro over the edge's whole length; returns one line for each edge that is not
proc pin_channel_faults {width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu $width]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$inst getOrient] eq "MY" } {
      set x0 [$box xMax]
      set x1 [expr { $x0 + $reach }]
    } else {
      set x1 [$box xMin]
      set x0 [expr { $x1 - $reach }]
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    if { $x0 < [$core xMin] || $x1 > [$core xMax] } {
      lappend faults "[$inst getName]: its pin channel leaves the core"
    }
    foreach other $macros {
      if { $other eq $inst } continue
      set obox [$other getBBox]
      if { [$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0 } {
        set gap [expr { [$inst getOrient] eq "MY" ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax] }]
        lappend faults [format "%s: %s stands %.2f um from its pin edge" [$inst getName] [$other getName] \
          [ord::dbu_to_microns $gap]]
      }
    }
  }
  return $faults
}
