# plain flops to scan flops of the same drive and threshold voltage; SI is left for the stitch
set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_term eq "NULL"} {
  utl::error FLW 911 "no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_term connect $enable_net
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name]} {
    lappend refused [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QN(x.*)$} $master_name -> edge rest]} continue
  set scan_master [$db findMaster SDF$edge$rest]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no scan twin SDF$edge$rest for $master_name"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# ASAP7 has no scan flop with a Q output
if {[llength $refused]} {
  utl::error FLW 913 "[llength $refused] flops with a Q output have no scan twin, first [lindex $refused 0]"
}
utl::info FLW 914 "swapped $swapped flops to scan flops"
