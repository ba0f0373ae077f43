read_db $::env(PLACED_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
write_def $::env(PLACED_DEF)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
puts $report [format "core area         %.0f um2" $core_area]
puts $report [format "macro area        %.0f um2" $macro_area]
puts $report [format "cell area         %.0f um2 in %d cells" $cell_area $cells]
puts $report [format "utilization       %.1f%%" [expr { 100.0 * ($macro_area + $cell_area) / $core_area }]]

# timing at the slow corner
puts $report [format "worst slack       %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts $report [format "total neg. slack  %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts $report [format "worst hold slack  %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd min] }]]

# grid reaches every cell and macro; the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts $report "power grid $net     FAIL $message"
  } else {
    puts $report "power grid $net     connected"
  }
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(PATHS)

# congestion, from a trial global route of the placed cells
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
file delete -force $::env(CONGESTION)
if { [catch { global_route -allow_congestion -congestion_report_file $::env(CONGESTION) } message] } {
  puts $report "global route      FAIL $message"
} elseif { [file exists $::env(CONGESTION)] } {
  set stream [open $::env(CONGESTION)]
  set crowded [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
  puts $report "global route      $crowded gcells overflow"
} else {
  puts $report "global route      no overflow"
}

# repeaters on the buses
source [file join [file dirname [info script]] bus_figures.tcl]
foreach line [bus_figures] {
  puts $report "bus $line"
}
close $report

