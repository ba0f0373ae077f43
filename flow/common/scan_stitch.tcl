# scan chains by location: chain k takes the k-th column of flops from the west,
# climbs its western half and comes down its eastern half, so both ends lie at the south edge
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  if {![$inst isPlaced]} {
    utl::error FLW 921 "scan flop [$inst getName] is not placed; stitch after global placement"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 922 "$total scan flops for $chains chains"
}

proc chain_net {block term_name} {
  set term [$block findBTerm $term_name]
  if {$term eq "NULL"} {
    utl::error FLW 923 "no port $term_name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $term_name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

set flops [lsort -integer -index 0 $flops]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set column [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -index 1 [lsort -integer -index 0 [lrange $column 0 [expr {$half - 1}]]]]
  set down [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 0 [lrange $column $half end]]]
  set order [lmap entry [concat $up $down] {lindex $entry 2}]
  if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 924 "chain $k would hold [llength $order] flops, over $::env(SCAN_MAX_LENGTH)"
  }

  set previous [chain_net $block "$::env(SCAN_IN_PORT)\[$k\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # the port was tied low in the RTL: drop the tie and hang the port on the last flop
  set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$k\]"]
  if {$out_term eq "NULL"} {
    utl::error FLW 923 "no port $::env(SCAN_OUT_PORT)\[$k\]"
  }
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[llength [lmap pin [$driver getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? 1 : [continue]}}]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
  lappend lengths [llength $order]
}
utl::info FLW 925 "stitched $total scan flops into $chains chains of [join $lengths {, }]"
