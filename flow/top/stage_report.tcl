source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW)/arrivals.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the stage
source [file join [file dirname [info script]] .. common stage_parasitics.tcl]

set report [open $::env(REPORT) w]
proc section { report title command } {
  puts $report "\n== $title\n"
  uplevel 1 [list with_output_to_variable ::section_text $command]
  puts $report [string trim $::section_text]
}

# slack
set summary {}
foreach scene [get_scenes] {
  set corner [get_name $scene]
  section $report "setup endpoints, $corner" { report_checks -path_delay max -scenes $corner -group_path_count 20 -format end }
  section $report "hold endpoints, $corner" { report_checks -path_delay min -scenes $corner -group_path_count 20 -format end }
  lappend summary [format "%-8s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, hold tns %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
section $report "worst setup path" { report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 }
section $report "worst hold path" { report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 }

# area, cells and threshold flavours; taps, fill and macros are left out of the shares
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set used 0.0
set cells 0
set slvt 0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isFiller] } {
    continue
  }
  set used [expr { $used + $area }]
  set name [$master getName]
  if { [$master isBlock] || [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { [string match hold* [$inst getName]] } {
    incr hold
  }
}
lappend summary [format "utilization %.1f%%, %d cells, SLVT %.1f%%, %d hold buffers" \
  [expr { 100.0 * $used / $core_area }] $cells [expr { 100.0 * $slvt / $cells }] $hold]
source [file join [file dirname [info script]] bus_figures.tcl]
set summary [concat $summary [bus_figures]]
close $report

# clock arrivals
report_arrivals "clock arrivals" $::env(REPORT) a

set report [open $::env(REPORT) a]
puts $report "\n== summary\n"
puts $report [join $summary "\n"]
close $report
