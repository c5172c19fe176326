set ::scan_block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set fanout 16
set ::buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 701 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::scan_block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# tie cells and buffers left without readers
proc remove_unread {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } continue
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } return
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [llength [$net getBTerms]] > 0 } continue
    set drivers [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } continue; $iterm getInst }]
    if { [llength [$net getITerms]] == [llength $drivers] } {
      foreach driver $drivers {
        remove_unread $driver
      }
    }
  }
}

# clock port behind a register
proc clock_root {net} {
  if { [info exists ::clock_roots($net)] } {
    return $::clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if { $root eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [string match ICG* $master] } {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# synchronizer first stages
proc first_stage {inst} {
  regexp {(^|\.)first_stage(\\\[[0-9]+\\\])?(\$|$)} [$inst getName]
}

# the second stage of a synchronizer, which must follow its first stage in the chain
proc second_stage_name {inst} {
  if { ![regsub {(^|\.)first_stage((\\\[[0-9]+\\\])?(\$|$))} [$inst getName] {\1q\2} partner] } {
    return ""
  }
  return $partner
}

# scan flip-flops
set registers {}
foreach inst [$::scan_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if { $clock ni {clk aclk} } {
    utl::error FLW 702 "[$inst getName] is clocked from '$clock', not from clk or aclk"
  }
  lappend registers [list $inst {*}[centre $inst] $clock]
}
set total [llength $registers]

# a second stage takes its first stage's place, so that both fall in one strip
foreach entry $registers {
  set partner [second_stage_name [lindex $entry 0]]
  if { $partner ne "" } {
    set second_index [lsearch -exact -index 0 $registers [$::scan_block findInst $partner]]
    if { $second_index < 0 } {
      utl::error FLW 705 "no scan flip-flop $partner after [[lindex $entry 0] getName]"
    }
    set registers [lreplace $registers $second_index $second_index [lreplace [lindex $registers $second_index] 1 2 {*}[lrange $entry 1 2]]]
  }
}
if { $total < $chains } {
  utl::error FLW 703 "only $total scan flip-flops"
}

# chains by location, each up its strip and back down
set registers [lsort -integer -index 1 $registers]
set report {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr { $total / $chains + ($chain < $total % $chains ? 1 : 0) }]
  set strip [lrange $registers $start [expr { $start + $length - 1 }]]
  incr start $length
  set half [expr { $length / 2 }]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]

  # core clock first, then the axi clock, so that a chain changes trees at most once
  set order [concat [lsearch -all -inline -exact -index 3 $order clk] [lsearch -all -inline -exact -index 3 $order aclk]]

  # a synchronizer's first stage feeds its second stage and nothing else, so the second stage follows it
  foreach entry $order {
    set partner [second_stage_name [lindex $entry 0]]
    if { $partner eq "" } continue
    set second_index [lsearch -exact -index 0 $order [$::scan_block findInst $partner]]
    if { $second_index < 0 } {
      utl::error FLW 706 "chain $chain holds [[lindex $entry 0] getName] but not its second stage $partner"
    }
    set second [lindex $order $second_index]
    set order [lreplace $order $second_index $second_index]
    set order [linsert $order [expr { [lsearch -exact -index 0 $order [lindex $entry 0]] + 1 }] $second]
  }
  if { [first_stage [lindex $order end 0]] } {
    for {set index [expr { [llength $order] - 2 }]} {$index >= 0} {incr index -1} {
      if { ![first_stage [lindex $order $index 0]] && [lindex $order $index 3] eq [lindex $order end 3] } break
    }
    if { $index < 0 } {
      utl::error FLW 704 "chain $chain has only synchronizer first stages to end on"
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last
  }

  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  set lockup ""
  foreach entry $order {
    lassign $entry inst x y clock
    if { $previous_clock ne "" && $clock ne $previous_clock } {
      # lockup latch on the launching clock
      set launcher [lindex $order [expr { [lsearch -exact -index 0 $order $inst] - 1 }] 0]
      set lockup [new_cell $lockup_master "scan_lockup_$chain" {*}[centre $launcher]]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$launcher findITerm CLK] getNet]
      set previous [output_net $lockup Q]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_clock $clock
  }

  # scan_out gated by scan_mode
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unread $driver
    }
  }
  set gate [new_cell $gate_master "scan_out_gate_$chain" {*}[centre [lindex $order end 0]]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_mode]
  [$gate findITerm Y] connect $out_net

  set first [lindex $order 0 0]
  set last [lindex $order end 0]
  # names as the netlist writes them, without the database's escapes
  lappend report [list $chain $length [string map {\\ ""} [$first getName]] [string map {\\ ""} [$last getName]] \
    [expr { $lockup eq "" ? "-" : [$lockup getName] }] [expr { $length % 2 ? "inverting" : "non-inverting" }]]
}

# lengths within 5%
set lengths [lmap row $report { lindex $row 1 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $longest > 1.05 * $shortest } {
  utl::error FLW 705 "chain lengths run from $shortest to $longest"
}

# a buffer at each scan input and output, as the flow gives the other ports before the chains exist
proc buffer_port {name} {
  set bterm [$::scan_block findBTerm $name]
  set outer [$bterm getNet]
  set label [string map {[ _ ] ""} $name]
  set inner [odb::dbNet_create $::scan_block "${label}_port"]
  set buffer [odb::dbInst_create $::scan_block $::buffer_master "${label}_port_buffer"]
  foreach iterm [$outer getITerms] {
    if { [$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  set core [$::scan_block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
for {set chain 0} {$chain < $chains} {incr chain} {
  buffer_port "scan_in\[$chain\]"
  buffer_port "scan_out\[$chain\]"
}
buffer_port scan_mode

# scan_en buffer tree
set enable [port_net scan_en]
set loads {}
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    $iterm disconnect
  }
}
foreach entry $registers {
  set iterm [[lindex $entry 0] findITerm SE]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  lappend loads [list $iterm [lindex $entry 1] [lindex $entry 2]]
}

proc clusters {items size} {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set items [lsort -integer -index $axis $items]
  set half [expr { [llength $items] / 2 }]
  concat [clusters [lrange $items 0 [expr { $half - 1 }]] $size] [clusters [lrange $items $half end] $size]
}

set level 0
while { [llength $loads] > $fanout } {
  set drivers {}
  set index 0
  foreach cluster [clusters $loads $fanout] {
    set x [expr { round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster])) }]
    set buffer [new_cell $::buffer_master "scan_en_buffer_${level}_$index" $x $y]
    set net [odb::dbNet_create $::scan_block "scan_en_tree_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  set loads $drivers
  incr level
}
foreach item $loads {
  [lindex $item 0] connect $enable
}
global_connect

# chain report
set file [open $::env(FLOW_SCAN_REPORT) w]
puts $file "chain\tlength\tfirst\tlast\tlockup\tparity"
foreach row $report {
  puts $file [join $row \t]
}
close $file
utl::info FLW 706 "stitched $total scan flip-flops into $chains chains of $shortest to $longest, scan_en tree of $level levels"
