# scan enable tree: the flow's repair strings the enable through up to 29 buffers, so the
# enable pins are clustered by location here, each cluster under a buffer of its own
set block [ord::get_db_block]
set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$enable_term getNet]

# the buffers that placement put on the enable go first; an inverter stays, as a sink
set pending [list $enable_net]
set removed 0
while { [llength $pending] } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set output_net [$output getNet]
    odb::dbInst_destroy $inst
    incr removed
    if { $output_net eq "NULL" } {
      continue
    }
    foreach load [$output_net getITerms] {
      $load disconnect
      $load connect $enable_net
    }
    foreach term [$output_net getBTerms] {
      $term disconnect
      $term connect $enable_net
    }
    odb::dbNet_destroy $output_net
    lappend pending $enable_net
  }
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# cuts across the wider side, in proportion to the parts that each side needs, until each
# part holds at most limit sinks within span (0 for any span)
proc split_sinks { sinks limit span } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set parts [expr { ([llength $sinks] + $limit - 1) / $limit }]
  if { $parts <= 1 && $span > 0 && $width + $height > $span && [llength $sinks] > 1 } {
    set parts 2
  }
  if { $parts <= 1 } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sinks] * ($parts / 2) / $parts }]
  concat [split_sinks [lrange $sinks 0 [expr { $half - 1 }]] $limit $span] \
    [split_sinks [lrange $sinks $half end] $limit $span]
}

set sinks [lmap iterm [$enable_net getITerms] { list {*}[pin_center $iterm] $iterm }]
set pins [llength $sinks]
set level 0
set buffers 0
set leaves {}
while { [llength $sinks] > $::env(SCAN_ENABLE_FANOUT) } {
  if { $level == 0 } {
    set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
    set limit $::env(SCAN_ENABLE_LEAF_FANOUT)
    set span [expr { $::env(SCAN_ENABLE_LEAF_SPAN) * [$block getDbUnitsPerMicron] }]
  } else {
    set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
    set limit $::env(SCAN_ENABLE_FANOUT)
    set span 0
  }
  set drivers {}
  set index 0
  foreach group [split_sinks $sinks $limit $span] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink sink_x sink_y iterm
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if { $level == 0 } {
      lappend leaves $buffer $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $enable_net
}

# the leaves stay as built: repair would otherwise string them one behind another
foreach object $leaves {
  $object setDoNotTouch 1
}
global_connect
utl::info FLW 941 "scan enable: $removed buffers removed, $buffers buffers in $level levels drive $pins pins"
