# the segments were stitched by location before the tree was built, so many hops join flops of two
# clock leaves, whose unshared clock paths cost hold slack under the derates. Each segment keeps its
# flops and its ends, and only its order is taken again from the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_chains $::env(SCAN_TILE_CHAINS)

proc is_repeater { inst } {
  set master [$inst getMaster]
  expr { ![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] }
}

proc is_scan_flop { inst } {
  set master [$inst getMaster]
  expr { ![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" }
}

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# the scan input behind a net, through buffers and inverters, and the cells passed on the way.
# Placement repair builds some buffers from two inverters, so the input must lie behind an even
# number of them.
proc scan_load { net } {
  set found {}
  set passed {}
  set nets [list $net 0]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net odd]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set output [$inst findITerm Y]
      if { [is_repeater $inst] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
        lappend passed $inst
        set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        lappend nets [$output getNet] [expr { $odd ^ $flip }]
      } elseif { ($pin eq "SI" && [is_scan_flop $inst])
                 || ([[$inst getMaster] isBlock] && [string first "$::env(SCAN_IN_PORT)\[" $pin] == 0) } {
        if { $odd } {
          utl::error FLW 956 "[$inst getName]/$pin lies behind an odd number of inverters"
        }
        lappend found $iterm
      }
    }
  }
  list $found $passed
}

# clock nets from the root down to the flop's leaf
proc clock_path { inst } {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" && [llength $path] < 100 } {
    set path [linsert $path 0 [$net getName]]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      set input [[$driver getInst] findITerm CLK]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# segments as they stand: port net, flops in order, tile pin
set chains $::env(SCAN_CHAINS)
set passed {}
for { set k 0 } { $k < $chains } { incr k } {
  set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$k\]"]
  set net [$port getNet]
  set segment($k) {}
  while { 1 } {
    lassign [scan_load $net] found buffers
    lappend passed {*}$buffers
    if { [llength $found] != 1 } {
      utl::error FLW 951 "chain $k: [llength $found] scan inputs behind net [$net getName]"
    }
    set iterm [lindex $found 0]
    if { [llength $segment($k)] == 0 } {
      set port_net($k) [$iterm getNet]
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set tile_pin($k) $iterm
      break
    }
    lappend segment($k) $inst
    set net [[$inst findITerm QN] getNet]
  }
  set expected "$::env(SCAN_TILE_INSTANCE)[expr { $k / $tile_chains }]/$::env(SCAN_IN_PORT)\[[expr { $k % $tile_chains }]\]"
  if { "[[$tile_pin($k) getInst] getName]/[[$tile_pin($k) getMTerm] getName]" ne $expected } {
    utl::error FLW 952 "chain $k ends on [[$tile_pin($k) getInst] getName], not on $expected"
  }
}

# order of a group of flops: the children in the tree by their mean place in the segment as
# stitched, the flops of a leaf by nearest neighbour, and the flop nearest the tile pin last
proc order_group { members depth point finish } {
  set groups [dict create]
  foreach flop $members {
    set path [dict get $::scan_flop $flop path]
    dict lappend groups [expr { $depth < [llength $path] ? [lindex $path $depth] : "" }] $flop
  }
  if { [dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "" } {
    return [order_group $members [expr { $depth + 1 }] $point $finish]
  }
  if { [dict size $groups] == 1 } {
    return [order_leaf $members $point $finish]
  }
  set ranked {}
  dict for {key flops} $groups {
    set rank 0.0
    foreach flop $flops {
      set rank [expr { $rank + [dict get $::scan_flop $flop index] }]
    }
    lappend ranked [list [expr { $rank / [llength $flops] }] $key]
  }
  set ranked [lsort -real -index 0 $ranked]
  set order {}
  set last [lindex $ranked end 1]
  foreach entry $ranked {
    set key [lindex $entry 1]
    set flops [dict get $groups $key]
    set end [expr { $key eq $last ? $finish : "" }]
    if { $key eq "" } {
      set part [order_leaf $flops $point $end]
    } else {
      set part [order_group $flops [expr { $depth + 1 }] $point $end]
    }
    lappend order {*}$part
    set point [dict get $::scan_flop [lindex $part end] point]
  }
  return $order
}

proc order_leaf { members point finish } {
  set closing ""
  if { $finish ne "" && [llength $members] > 1 } {
    set best ""
    foreach flop $members {
      set gap [distance [dict get $::scan_flop $flop point] $finish]
      if { $best eq "" || $gap < $best } {
        set best $gap
        set closing $flop
      }
    }
    set members [lsearch -all -inline -not -exact $members $closing]
  }
  set order {}
  while { [llength $members] > 0 } {
    set best ""
    foreach flop $members {
      set gap [distance [dict get $::scan_flop $flop point] $point]
      if { $best eq "" || $gap < $best } {
        set best $gap
        set next $flop
      }
    }
    lappend order $next
    set point [dict get $::scan_flop $next point]
    set members [lsearch -all -inline -not -exact $members $next]
  }
  if { $closing ne "" } {
    lappend order $closing
  }
  return $order
}

proc leaf_hops { order } {
  set same 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if { [lindex [dict get $::scan_flop $a path] end] eq [lindex [dict get $::scan_flop $b path] end] } {
      incr same
    }
  }
  return $same
}

proc scan_wire { start order finish } {
  set wire 0
  set longest 0
  set point $start
  foreach flop [concat $order [list ""]] {
    set next [expr { $flop eq "" ? $finish : [dict get $::scan_flop $flop point] }]
    set hop [distance $point $next]
    incr wire $hop
    set longest [expr { max($longest, $hop) }]
    set point $next
  }
  list $wire $longest
}

# new order of each segment, then the stitch
set hops 0
set same_before 0
set same_after 0
set wire_before 0
set wire_after 0
set longest_before 0
set longest_after 0
for { set k 0 } { $k < $chains } { incr k } {
  set ::scan_flop [dict create]
  set index 0
  foreach inst $segment($k) {
    dict set ::scan_flop $inst path [clock_path $inst]
    dict set ::scan_flop $inst point [center [$inst getBBox]]
    dict set ::scan_flop $inst index $index
    incr index
  }
  set start [center [[$block findBTerm "$::env(SCAN_IN_PORT)\[$k\]"] getBBox]]
  set finish [center [$tile_pin($k) getBBox]]
  set order [order_group $segment($k) 0 $start $finish]
  if { [llength $order] != [llength $segment($k)] || [llength [lsort -unique $order]] != [llength $order] } {
    utl::error FLW 953 "chain $k: the new order holds [llength $order] flops, the segment [llength $segment($k)]"
  }
  incr hops [expr { [llength $order] - 1 }]
  incr same_before [leaf_hops $segment($k)]
  incr same_after [leaf_hops $order]
  lassign [scan_wire $start $segment($k) $finish] wire longest
  incr wire_before $wire
  set longest_before [expr { max($longest_before, $longest) }]
  lassign [scan_wire $start $order $finish] wire longest
  incr wire_after $wire
  set longest_after [expr { max($longest_after, $longest) }]

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  $tile_pin($k) disconnect
  set previous $port_net($k)
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tile_pin($k) connect $previous
}

# buffers that served only the old hops are left without loads
set removed 0
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $passed] {
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1) } {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set passed $kept
}

utl::info FLW 954 "scan hops within one clock leaf: $same_before of $hops as stitched, $same_after now"
utl::info FLW 955 [format "scan wire %.0f um with hops up to %.1f um as stitched, %.0f um with hops up to %.1f um now" \
  [expr { double($wire_before) / $dbu }] [expr { double($longest_before) / $dbu }] \
  [expr { double($wire_after) / $dbu }] [expr { double($longest_after) / $dbu }]]
utl::info FLW 957 "$removed scan buffers left without loads removed"
