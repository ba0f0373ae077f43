# top scan segments: chain k runs from the port scan_in[k] through about a 32nd of the top's
# scan flops into u_tile(k / 4)/scan_in[k % 4], whose own chain ends on the port scan_out[k]
set block [ord::get_db_block]
set tile_chains $::env(SCAN_TILE_CHAINS)

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]
}

# tiles, their scan pins and the scan ports
set tiles {}
foreach inst [$block getInsts] {
  if { [regexp "^$::env(SCAN_TILE_INSTANCE)(\[0-9\]+)$" [$inst getName] -> index] } {
    dict set tiles $index $inst
  }
}
set tile_count [dict size $tiles]
set chains [expr { $tile_count * $tile_chains }]
if { $chains != $::env(SCAN_CHAINS) } {
  utl::error FLW 931 "$tile_count tiles of $tile_chains chains give $chains chains, not $::env(SCAN_CHAINS)"
}

for { set k 0 } { $k < $chains } { incr k } {
  set tile [dict get $tiles [expr { $k / $tile_chains }]]
  set pin [$tile findITerm "$::env(SCAN_IN_PORT)\[[expr { $k % $tile_chains }]\]"]
  set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$k\]"]
  if { $pin eq "NULL" || $port eq "NULL" } {
    utl::error FLW 932 "chain $k has no port or no tile pin"
  }
  set tile_pin($k) $pin
  set port_term($k) $port
  set pin_point($k) [center [$pin getBBox]]
  set port_point($k) [center [$port getBBox]]
}

# placed scan flops of the top
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 933 "scan flop [$inst getName] is not placed; stitch after global placement"
  }
  lappend flops [list {*}[center [$inst getBBox]] $inst]
}
set total [llength $flops]

# each tile takes the flops that lie nearest the way from its ports to its pins: the cost of a
# flop is its detour on that way, and a tile takes four chains' worth
for { set t 0 } { $t < $tile_count } { incr t } {
  set ports {}
  set pins {}
  for { set c 0 } { $c < $tile_chains } { incr c } {
    lappend ports $port_point([expr { $t * $tile_chains + $c }])
    lappend pins $pin_point([expr { $t * $tile_chains + $c }])
  }
  set start($t) [mean_point $ports]
  set end($t) [mean_point $pins]
  set span($t) [distance $start($t) $end($t)]
  set capacity($t) [expr { $total * ($t + 1) / $tile_count - $total * $t / $tile_count }]
}

set candidates {}
for { set i 0 } { $i < $total } { incr i } {
  set point [lrange [lindex $flops $i] 0 1]
  for { set t 0 } { $t < $tile_count } { incr t } {
    set cost($i,$t) [expr { [distance $point $start($t)] + [distance $point $end($t)] - $span($t) }]
    lappend candidates [list $cost($i,$t) $i $t]
  }
}

array set owner {}
array set taken {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate -> i t
  if { [info exists owner($i)] || [incr taken($t) 0] >= $capacity($t) } {
    continue
  }
  set owner($i) $t
  incr taken($t)
}

# the greedy pass leaves its last flops far out: exchange flops between every two tiles
# while an exchange shortens both detours together
for { set pass 0 } { $pass < 20 } { incr pass } {
  array unset members
  for { set i 0 } { $i < $total } { incr i } {
    lappend members($owner($i)) $i
  }
  set exchanged 0
  for { set a 0 } { $a < $tile_count } { incr a } {
    for { set b [expr { $a + 1 }] } { $b < $tile_count } { incr b } {
      set from_a [lsort -integer -index 0 [lmap i $members($a) { list [expr { $cost($i,$b) - $cost($i,$a) }] $i }]]
      set from_b [lsort -integer -index 0 [lmap i $members($b) { list [expr { $cost($i,$a) - $cost($i,$b) }] $i }]]
      set count 0
      foreach left $from_a right $from_b {
        if { $left eq "" || $right eq "" || [lindex $left 0] + [lindex $right 0] >= 0 } {
          break
        }
        set owner([lindex $left 1]) $b
        set owner([lindex $right 1]) $a
        incr count
      }
      set moved_a [lmap entry [lrange $from_a 0 [expr { $count - 1 }]] { lindex $entry 1 }]
      set moved_b [lmap entry [lrange $from_b 0 [expr { $count - 1 }]] { lindex $entry 1 }]
      set members($a) [concat [lmap entry [lrange $from_a $count end] { lindex $entry 1 }] $moved_b]
      set members($b) [concat [lmap entry [lrange $from_b $count end] { lindex $entry 1 }] $moved_a]
      incr exchanged $count
    }
  }
  if { $exchanged == 0 } {
    break
  }
}

# order within a tile: by progress from the ports to the pins, in bands of a few flops for
# each chain; a band is cut across its wider side into one lane for each chain, and each
# lane runs back and forth from band to band
set band_depth 8
array unset order
for { set t 0 } { $t < $tile_count } { incr t } {
  set progress {}
  foreach i $members($t) {
    set point [lrange [lindex $flops $i] 0 1]
    lappend progress [list [expr { [distance $point $start($t)] - [distance $point $end($t)] }] $i]
  }
  set progress [lsort -integer -index 0 $progress]
  set band_size [expr { $band_depth * $tile_chains }]
  set band_count [expr { ([llength $progress] + $band_size - 1) / $band_size }]
  for { set b 0 } { $b < $band_count } { incr b } {
    set band [lmap entry [lrange $progress [expr { $b * $band_size }] [expr { ($b + 1) * $band_size - 1 }]] {
      lindex $flops [lindex $entry 1]
    }]
    set xs [lmap flop $band { lindex $flop 0 }]
    set ys [lmap flop $band { lindex $flop 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set band [lsort -integer -index $axis $band]
    set size [llength $band]
    for { set c 0 } { $c < $tile_chains } { incr c } {
      set lane [lrange $band [expr { $c * $size / $tile_chains }] [expr { ($c + 1) * $size / $tile_chains - 1 }]]
      if { $b % 2 } {
        set lane [lreverse $lane]
      }
      lappend order([expr { $t * $tile_chains + $c }]) {*}$lane
    }
  }
}

proc output_net { block inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# stitch: port, segment, tile pin
set lengths {}
set wire 0
set longest_hop 0
set longest_end 0
for { set k 0 } { $k < $chains } { incr k } {
  set length [expr { [llength $order($k)] + $::env(SCAN_TILE_LENGTH) }]
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    utl::error FLW 934 "chain $k would hold $length flops, over $::env(SCAN_MAX_LENGTH)"
  }

  set previous [$port_term($k) getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block [$port_term($k) getName]]
    $port_term($k) connect $previous
  }
  $tile_pin($k) disconnect
  set point $port_point($k)
  set first 1
  foreach flop $order($k) {
    set inst [lindex $flop 2]
    set hop [distance $point [lrange $flop 0 1]]
    incr wire $hop
    if { $first } {
      set longest_end [expr { max($longest_end, $hop) }]
      set first 0
    } else {
      set longest_hop [expr { max($longest_hop, $hop) }]
    }
    set point [lrange $flop 0 1]
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }
  $tile_pin($k) connect $previous
  set hop [distance $point $pin_point($k)]
  incr wire $hop
  set longest_end [expr { max($longest_end, $hop) }]
  lappend lengths [llength $order($k)]
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 935 "stitched $total scan flops into $chains segments of [join $lengths {, }]"
utl::info FLW 936 [format "scan wire %.0f um, longest hop %.1f um, longest hop at a port or tile pin %.1f um" \
  [expr { double($wire) / $dbu }] [expr { double($longest_hop) / $dbu }] [expr { double($longest_end) / $dbu }]]
