set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port budgets count from the mean clock arrival, so the constraints are read again once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_FLOW)/arrivals.tcl

# clock pins of the top's own registers, by memory port
set ::register_pins {}
set ::pocket_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [regexp {^u_tile\d+/} $name] || [regexp {u_macro/} $name] } {
    continue
  }
  lappend ::register_pins $pin
  if { [regexp {^u_port(\d+)\W} $name -> tile] } {
    dict lappend ::pocket_pins $tile $pin
  }
}

proc mean_arrival { pins corner } {
  mean [arrivals_of $pins $corner]
}

proc median_arrival { pins corner } {
  set values [lsort -real [arrivals_of $pins $corner]]
  lindex $values [expr { [llength $values] / 2 }]
}

# target of a hung buffer's pins: an SRAM pair leads the median of its memory-port registers,
# which a few far-off arrivals right after the tree cannot pull, and a tile's registers meet the
# top's mean
proc hang_target { kind key } {
  if { $kind == "sram" } {
    return [expr { [median_arrival [dict get $::pocket_pins $key] slow] - $::env(SRAM_CLOCK_LEAD) }]
  }
  return [expr { [mean_arrival $::register_pins slow] - [dict get $::env(TILE_INSERTION) slow] }]
}

# a net below a clock gate only pulses in the cycles its enable allows, so no SRAM or tile
# clock may hang there
proc below_clock_gate { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      return 1
    }
    set net [$input getNet]
  }
  return 0
}

# taps: outputs of the tree's buffers with their arrival at the slow corner
set ::taps {}
set ::reach [expr { 120 * $dbu }]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] isBlock] || [below_clock_gate $net] } {
    continue
  }
  set inst [$driver getInst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set arrival [clock_arrival $pin slow]
  if { $arrival != "" } {
    lappend ::taps [list $net $arrival {*}[$inst getLocation] $pin]
  }
}
puts "clock tree taps: [llength $::taps]"

# each SRAM pair gets a buffer of its own, fed from the tap whose arrival puts its clock pins
# the lead ahead of the memory-port registers; taps beyond the reach are left out
set ::buffer_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set ::hung {}

proc pick_tap { taps target x y reach } {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if { abs($tap_x - $x) + abs($tap_y - $y) > $reach } {
      continue
    }
    set error [expr { abs($arrival - $target) }]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $net $error $arrival]
    }
  }
  return $best
}

# a buffer at (x, y) drives the given clock pins from a tap near the target arrival; the first
# guess takes 20 ps for the buffer and its wire, and the pass below measures them
proc hang_on_tap { name kind key iterms x y } {
  set block [ord::get_db_block]
  set target [hang_target $kind $key]
  set tap [pick_tap $::taps [expr { $target - 20.0 }] $x $y $::reach]
  if { $tap == "" } {
    utl::error FLW 820 "no clock tap within reach of $name"
  }
  set buffer [odb::dbInst_create $block $::buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::hung [list $buffer $kind $key [lindex $iterms 0] $x $y]
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc sta_pin { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM pairs: the buffer stands in the gap between the pair and its tile, level with the pins
set halo [expr { round(1.7 * $dbu) }]
foreach tile [lsort -integer [dict keys $::pocket_pins]] {
  set iterms {}
  set ys {}
  foreach name $::sram_clock_pins {
    if { [regexp "^u_port${tile}\\W" $name] } {
      set inst [$block findInst $name]
      set iterm [$inst findITerm clk]
      lappend iterms $iterm
      lassign [iterm_center $iterm] x y
      lappend ys $y
      # the pins face the tile: east of the SRAM when it is mirrored about y
      set side [expr { [$inst getOrient] in {MY R180} ? 1 : -1 }]
    }
  }
  hang_on_tap sram_$tile sram $tile $iterms [expr { $x + $side * $halo }] [expr { round([mean $ys]) }]
}

# tile clock pins more than the tolerance off the top's mean, once the tile's own insertion is
# added, are hung on a tap as well, with the buffer just outside the tile's pin edge
set register_mean [mean_arrival $::register_pins slow]
set insertion [dict get $::env(TILE_INSERTION) slow]
for { set tile 0 } { $tile < 8 } { incr tile } {
  set inst [$block findInst u_tile$tile]
  set iterm [$inst findITerm clk]
  set target [expr { $register_mean - $insertion }]
  set arrival [clock_arrival [sta_pin $iterm] slow]
  if { abs($arrival - $target) <= $::env(TILE_CLOCK_TOLERANCE) } {
    continue
  }
  puts [format "u_tile%d clock pin at %.1f ps, %.1f ps wanted" $tile $arrival $target]
  lassign [iterm_center $iterm] x y
  set side [expr { [$inst getOrient] in {MX R180} ? 1 : -1 }]
  hang_on_tap tile_$tile tile $tile [list $iterm] $x [expr { $y + $side * $halo }]
}
global_connect
detailed_placement
estimate_parasitics -placement

# the tap is chosen again by measurement: the nearest candidates by the buffer's measured delay
# are tried in turn, and the one that lands closest to the target is kept
proc arrival_error { target sink } {
  expr { abs([clock_arrival [sta_pin $sink] slow] - $target) }
}

# a buffer on its first guess can load a leaf net with a long wire and move the registers on it,
# and with them the targets of the others, so the search runs twice
foreach entry [concat $::hung $::hung] {
  lassign $entry buffer kind key sink
  set target [hang_target $kind $key]
  set input [$buffer findITerm A]
  set delay [expr { [clock_arrival [sta_pin $sink] slow] - [clock_arrival [sta_pin $input] slow] }]
  set box [$buffer getBBox]
  set best [list [$input getNet] [arrival_error $target $sink]]

  # an outer SRAM pair can see only late leaf nets within the reach: the search then goes on
  # at twice the reach, and the longer wire is in the measurement
  foreach reach [list $::reach [expr { 2 * $::reach }]] {
    if { [lindex $best 1] <= $::env(CLOCK_TAP_ERROR) } {
      break
    }
    # the arrivals are measured again, with the hung buffers in place
    set candidates {}
    foreach tap $::taps {
      lassign $tap net arrival tap_x tap_y pin
      if { abs($tap_x - [$box xMin]) + abs($tap_y - [$box yMin]) <= $reach } {
        set arrival [clock_arrival $pin slow]
        if { $arrival != "" } {
          lappend candidates [list $net [expr { abs($arrival + $delay - $target) }]]
        }
      }
    }
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 5] {
      $input disconnect
      $input connect [lindex $candidate 0]
      estimate_parasitics -placement
      set error [arrival_error $target $sink]
      if { $error < [lindex $best 1] } {
        set best [list [lindex $candidate 0] $error]
      }
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  estimate_parasitics -placement
}
foreach entry $::hung {
  lassign $entry buffer kind key sink x y
  if { [below_clock_gate [[$buffer findITerm A] getNet]] } {
    utl::error FLW 821 "[$buffer getName] hangs below a clock gate"
  }
  set target [hang_target $kind $key]
  set box [$buffer getBBox]
  puts [format "%s: %.1f ps wanted, %.1f ps reached, %.1f um from its place" [$buffer getName] $target \
    [clock_arrival [sta_pin $sink] slow] [expr { (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu) }]]
}

source $::env(FLOW_COMMON)/clock_ndr.tcl

# arrivals before repair
report_arrivals "after the tree, before repair" $::env(CTS_REPORT) w

# scan segments in the order of the tree
source $::env(TOP_FLOW)/scan_order.tcl
estimate_parasitics -placement

# repair at both corners on the propagated clock
if { [info exists ::env(PNR_HOLD_HOOK)] && $::env(PNR_HOLD_HOOK) ne "" } {
  source $::env(PNR_HOLD_HOOK)
}
set hold_before [llength [get_cells -quiet hold*]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold_after [llength [get_cells -quiet hold*]]

set report [open $::env(CTS_REPORT) a]
puts $report "hold buffers added: [expr { $hold_after - $hold_before }]"
close $report
report_arrivals "after repair" $::env(CTS_REPORT) a
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
