set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 601 "no scan_en net"
}

# the scan twin has the same pins plus SE and SI, so each flip-flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour] } continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin eq "NULL" } {
    utl::error FLW 602 "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# plain flip-flops left over have no twin and would break a chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    utl::error FLW 603 "[$inst getName] is a $master, which has no scan twin"
  }
}
utl::info FLW 604 "swapped $swapped flip-flops for scan flip-flops"
