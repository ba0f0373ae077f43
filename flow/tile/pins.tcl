source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set lanes [llength [lane_indices]]
if {$lanes == 0} {
  utl::error FLW 901 "no instances under $::env(LANE_INSTANCE)\[*\]"
}

# signal ports by bus and bit
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}
dict for {bus bits} $buses {
  dict set buses $bus [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# spread wanted positions onto free tracks, in order, at least two tracks apart
proc legalize {wanted tracks} {
  set count [llength $tracks]
  set placed {}
  set last -2
  foreach position $wanted {
    set index [lsearch -sorted -integer -bisect $tracks $position]
    set index [expr {max($index, 0, $last + 2)}]
    lappend placed $index
    set last $index
  }
  set limit [expr {$count - 1}]
  for {set k [expr {[llength $placed] - 1}]} {$k >= 0} {incr k -1} {
    set index [expr {min([lindex $placed $k], $limit)}]
    lset placed $k $index
    set limit [expr {$index - 2}]
  }
  if {[lindex $placed 0] < 0} {
    utl::error FLW 902 "[llength $wanted] pins do not fit on [llength $tracks] tracks"
  }
  lmap index $placed {lindex $tracks $index}
}

proc edge_tracks {layer axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set all [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  lsort -integer [lmap track $all {expr {$track >= $low && $track < $high ? $track : [continue]}}]
}

# west edge: each lane's read data beside its band, the read request astride mid height
set west_layer $::env(WEST_PIN_LAYER)
set lane_bits [expr {[llength [dict get $buses rd_data_even]] / $lanes}]
set request {}
foreach bus {rd_enable rd_addr_even rd_addr_odd} {
  lappend request {*}[dict get $buses $bus]
}
set split [expr {[llength $request] / 2}]
set west_count 0
set west {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lane_band $lane $lanes] - y0 - y1
  set group {}
  if {$lane == $lanes / 2} {
    lappend group {*}[lrange $request $split end]
  }
  foreach bus {rd_data_odd rd_data_even} {
    lappend group {*}[lrange [dict get $buses $bus] [expr {$lane * $lane_bits}] [expr {($lane + 1) * $lane_bits - 1}]]
  }
  if {$lane == $lanes / 2 - 1} {
    lappend group {*}[lrange $request 0 [expr {$split - 1}]]
  }
  set step [expr {double($y1 - $y0) / [llength $group]}]
  set wanted [lmap k [lsearch -all $group *] {expr {int($y0 + ($k + 0.5) * $step)}}]
  foreach name $group y [legalize $wanted [edge_tracks $west_layer y $y0 $y1]] {
    place_pin -pin_name $name -layer $west_layer -location [list 0.1 [expr {double($y) / $dbu}]] -pin_size {0.2 0.024}
    dict set west $name 1
    incr west_count
  }
}

# south edge: every other port, groups in the order given
set south_layer $::env(SOUTH_PIN_LAYER)
set order {}
foreach pattern $::env(SOUTH_PIN_ORDER) {
  foreach bus [lsort -dictionary [dict keys $buses]] {
    if {[string match $pattern $bus] && $bus ni $order && ![dict exists $west [lindex [dict get $buses $bus] 0]]} {
      lappend order $bus
    }
  }
}
foreach bus [lsort -dictionary [dict keys $buses]] {
  if {$bus ni $order && ![dict exists $west [lindex [dict get $buses $bus] 0]]} {
    utl::warn FLW 903 "port $bus is in no group of SOUTH_PIN_ORDER; placed last on the south edge"
    lappend order $bus
  }
}
set south {}
foreach bus $order {
  lappend south {*}[dict get $buses $bus]
}
set step [expr {double([$core xMax] - [$core xMin]) / [llength $south]}]
set wanted [lmap k [lsearch -all $south *] {expr {int([$core xMin] + ($k + 0.5) * $step)}}]
foreach name $south x [legalize $wanted [edge_tracks $south_layer x [$core xMin] [$core xMax]]] {
  place_pin -pin_name $name -layer $south_layer -location [list [expr {double($x) / $dbu}] 0.1] -pin_size {0.024 0.2}
}
utl::info FLW 904 "placed $west_count pins on the west edge and [llength $south] on the south edge"
