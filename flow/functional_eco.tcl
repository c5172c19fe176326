read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# start places, to prove that the patch moves no cell
set start {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    dict set start [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

remove_fillers
global_route -start_incremental

# the patch's words: a net by name, or the net on an existing pin, given as {instance pin}
set ::touched_nets {}
set ::added_cells {}
proc patch_net {spec} {
  set block [ord::get_db_block]
  if { [llength $spec] == 2 } {
    lassign $spec inst_name pin
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 920 "patch: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 921 "patch: $inst_name/$pin is on no net"
    }
    return $net
  }
  set net [$block findNet $spec]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $spec]
    utl::info FLW 922 "patch: new net $spec"
  }
  return $net
}

proc patch_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 923 "patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::touched_nets $old
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# a new cell, put where its neighbour stands; legalization then moves it into the nearest free sites
proc patch_add {name master_name near pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 924 "patch: no master $master_name"
  }
  set nets {}
  foreach {pin spec} $pins {
    lappend nets $pin [patch_net $spec]
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    patch_connect $inst $pin $net
  }
  set neighbour [$block findInst $near]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  utl::info FLW 925 "patch: added $name ($master_name) beside $near"
}

proc patch_rewire {inst_name pin spec} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 920 "patch: no instance $inst_name"
  }
  patch_connect $inst $pin [patch_net $spec]
  utl::info FLW 926 "patch: $inst_name/$pin now on $spec"
}

source $::env(FLOW_ECO_PATCH)

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $::added_cells {
  lassign [$inst getLocation] x y
  utl::info FLW 927 [format "patch: %s placed at (%.3f %.3f)" [$inst getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

set moved 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::warn FLW 928 "patch: $name was removed"
    incr moved
  } elseif { [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place } {
    utl::warn FLW 929 "patch: $name moved or changed"
    incr moved
  }
}
if { $moved } {
  utl::error FLW 930 "patch: $moved cells of the start moved, changed or were removed"
}

# every net whose pins changed is routed again
foreach net [lsort -unique $::touched_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 931 "patch: [llength $::added_cells] cells added, [llength [lsort -unique $::touched_nets]] nets rewired"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_ECO_DRC) -verbose 1
filler_placement $::env(FLOW_FILL_CELLS)
global_connect

write_db $::env(FLOW_PATCHED_DATABASE)
write_def $::env(FLOW_PATCHED_DEF)
