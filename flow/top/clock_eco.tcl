# Clock repeaters on the routed database. The repair rounds leave clock nets as they are, and a
# leaf rerouted in them can reach a hung clock buffer with a slew over the limit, which also
# clocks that buffer's SRAMs late. Each clock pin over the margin gets a repeater halfway between
# its driver and itself, on a net of its own at the clock nets' spacing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_FLOW)/eco_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc slow_clock_pins { block limit } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] != 1 } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $limit } {
        lappend pins [list $iterm $slew]
      }
    }
  }
  return $pins
}

extract_all [file rootname $::env(ECO_DATABASE)]_before.spef
slack_line $report "clock repeaters, before"
set limit $::env(CLOCK_ECO_SLEW)
set slow [slow_clock_pins $block $limit]
puts $report "clock pins over $limit ps of slew: [llength $slow]"
foreach entry $slow {
  lassign $entry iterm slew
  puts $report [format "  %s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
}

if { [llength $slow] } {
  remove_fillers
  set before [placement_state $block]
  global_route -start_incremental
  set rule [$block findNonDefaultRule $::env(CLOCK_NDR)]
  foreach entry $slow {
    set iterm [lindex $entry 0]
    set driver [[$iterm getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr { ($driver_x + $load_x) / 2.0 / $dbu }]
    set y [expr { ($driver_y + $load_y) / 2.0 / $dbu }]
    set repeater [insert_buffer -buffer_cell $::env(CLOCK_TAP_BUFFER) \
      -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater]
    set net [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
    $net setSigType CLOCK
    $net setNonDefaultRule $rule
    puts $report [format "  %s at (%.1f, %.1f) um" [get_full_name $repeater] $x $y]
  }
  detailed_placement
  unroute_touched $block $before $report
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(ECO_DATABASE)

extract_all [file rootname $::env(ECO_DATABASE)]_after.spef
slack_line $report "clock repeaters, after"
puts $report "clock pins over $limit ps of slew after: [llength [slow_clock_pins $block $limit]]"
limit_line $report "clock repeaters, after"
close $report
