# spare cells for later metal-only changes, about 0.5% of the cells, in clusters of one tie, seven gates and two scan
# flip-flops; the AO22 with the cluster's inverter on its select makes a multiplexer
set block [ord::get_db_block]
set db [ord::get_db]
set spare_gates {INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1}
set spare_flops 2
set spare_share 0.005

set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    incr cells
  }
}
set cluster_size [expr { [llength $spare_gates] + $spare_flops + 1 }]
set clusters [expr { max(8, round($spare_share * $cells / $cluster_size)) }]

# half of the clusters on an even grid over the standard-cell area, clear of the macros and their pin strips
set core [$block getCoreArea]
set keepout [ord::microns_to_dbu 8.0]
proc blocked {x y keepout} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } continue
    set box [$inst getBBox]
    if { $x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout && $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout } {
      return 1
    }
  }
  return 0
}
set even [expr { $clusters / 2 }]
set width [expr { [$core xMax] - [$core xMin] }]
set height [expr { [$core yMax] - [$core yMin] }]

# The widening grid adds columns until enough points clear the macros, which can end in a single row. The
# proportional grid keeps rows and columns in the core's proportion and grows both.
proc grid_anchors {core columns rows keepout} {
  set width [expr { [$core xMax] - [$core xMin] }]
  set height [expr { [$core yMax] - [$core yMin] }]
  set anchors {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr { [$core xMin] + round(($column + 0.5) * $width / $columns) }]
      set y [expr { [$core yMin] + round(($row + 0.5) * $height / $rows) }]
      if { ![blocked $x $y $keepout] } {
        lappend anchors [list $x $y]
      }
    }
  }
  return $anchors
}
set anchors {}
if { $::env(FLOW_SPARE_GRID) eq "proportional" } {
  set points $even
  while { [llength $anchors] < $even } {
    set columns [expr { max(1, round(sqrt($points * double($width) / $height))) }]
    set rows [expr { max(1, round($points / double($columns))) }]
    set anchors [grid_anchors $core $columns $rows $keepout]
    incr points
  }
  utl::info FLW 823 "spare grid of $columns columns and $rows rows, [llength $anchors] points clear of the macros"
} else {
  set columns [expr { max(1, round(sqrt($even * double($width) / $height))) }]
  while { [llength $anchors] < $even } {
    set rows [expr { int(ceil($even / double($columns))) }]
    set anchors [grid_anchors $core $columns $rows $keepout]
    incr columns
  }
}
set step [expr { [llength $anchors] / double($even) }]
set anchors [lmap index [lsearch -all $anchors *] { if { $index >= $even } break; lindex $anchors [expr { int($index * $step) }] }]

# the other half among the registers of the association lanes, the projection lanes and the queue control, where a
# fix is most likely; each unit's registers are cut into strips by x and a cluster goes to each strip's median
set units {
  assoc  {(^|\.)u_assoc\\?\[}       2
  proj   {(^|\.)u_proj\\?\[}        2
  queue  {(^|\.)u_hyp_queue\.[^phi]} 1
}
set weights [tcl::mathop::+ {*}[lmap {name pattern weight} $units { set weight }]]
set dense [expr { $clusters - $even }]
set given 0
foreach {name pattern weight} $units {
  set count [expr { $name eq "queue" ? $dense - $given : round($dense * $weight / double($weights)) }]
  incr given $count
  set places {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]] } {
      lappend places [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
  }
  if { [llength $places] < $count } {
    utl::error FLW 821 "only [llength $places] registers of $name for $count spare clusters"
  }
  set places [lsort -integer -index 0 $places]
  set strip [expr { [llength $places] / double($count) }]
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $places [expr { int($index * $strip) }] [expr { int(($index + 1) * $strip) - 1 }]]
    set x [lindex [lsort -integer [lmap place $part { lindex $place 0 }]] [expr { [llength $part] / 2 }]]
    set y [lindex [lsort -integer [lmap place $part { lindex $place 1 }]] [expr { [llength $part] / 2 }]]
    lappend anchors [list $x $y]
  }
}

# spare flip-flops shift with the chains but are clocked through a gate whose functional enable is tied off.
# The enable comes from a scan flip-flop with its data input tied high, whose inverted output holds the gate shut
# from the first clock edge in func. A tie cell on the enable would be a constant to timing, which then sees no
# clock at the spare flip-flops and leaves the scan inputs after them untimed in every mode.
set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
set spare_clock [odb::dbNet_create $block spare_clock]
$spare_clock setSigType CLOCK
set clock_gate [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_R] spare_clock_gate]
set enable_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_clock_gate_enable]
set enable_tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] spare_clock_gate_enable_tie]
set enable_high [odb::dbNet_create $block spare_clock_gate_enable_high]
set gate_off [odb::dbNet_create $block spare_clock_gate_off]
[$enable_tie findITerm H] connect $enable_high
[$enable_flop findITerm D] connect $enable_high
[$enable_flop findITerm CLK] connect $clock_net
[$enable_flop findITerm QN] connect $gate_off
[$clock_gate findITerm ENA] connect $gate_off
[$clock_gate findITerm SE] connect $scan_net
[$clock_gate findITerm CLK] connect $clock_net
[$clock_gate findITerm GCLK] connect $spare_clock

set cluster 0
set flop_places {}
foreach anchor $anchors {
  lassign $anchor x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach gate $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_R] spare_${cluster}_[string tolower $gate]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  for {set flop 0} {$flop < $spare_flops} {incr flop} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_${cluster}_flop$flop]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $spare_clock
    lappend members $inst
  }

  # a row of the cluster's cells from the anchor; detailed placement legalizes them
  set offset 0
  foreach inst $members {
    $inst setLocation [expr { $x + $offset }] $y
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + [[$inst getMaster] getWidth] }]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    } else {
      lappend flop_places [list $x $y]
    }
  }
  $low setDoNotTouch 1
  incr cluster
}

# the spare clock gate at the middle of its flip-flops
set gate_x [expr { round([tcl::mathop::+ {*}[lmap place $flop_places { lindex $place 0 }]] / double([llength $flop_places])) }]
set gate_y [expr { round([tcl::mathop::+ {*}[lmap place $flop_places { lindex $place 1 }]] / double([llength $flop_places])) }]
foreach inst [list $clock_gate $enable_flop $enable_tie] {
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  set gate_x [expr { $gate_x + [[$inst getMaster] getWidth] }]
}
$enable_tie setDoNotTouch 1
$enable_high setDoNotTouch 1
global_connect
utl::info FLW 822 "$cluster spare clusters of $cluster_size cells for $cells cells ([llength $flop_places] spare flip-flops)"
