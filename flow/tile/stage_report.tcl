source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set scenes $::env(CORNERS)

# parasitics of the stage
source [file join [file dirname [info script]] .. common stage_parasitics.tcl]

set report [open $::env(REPORT) w]
proc section {report title command} {
  puts $report "\n== $title\n"
  uplevel 1 [list with_output_to_variable ::section_text $command]
  puts $report [string trim $::section_text]
}
set summary {}

# slack
foreach scene $scenes {
  section $report "setup endpoints, $scene" {report_checks -path_delay max -scenes $scene -group_path_count 10 -format end}
  section $report "hold endpoints, $scene" {report_checks -path_delay min -scenes $scene -group_path_count 10 -format end}
}
section $report "worst setup path" {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
section $report "worst hold path" {report_checks -path_delay min -fields {fanout capacitance slew} -digits 1}
with_output_to_variable text {report_worst_slack -max -digits 1}
lappend summary [string trim $text]
with_output_to_variable text {report_tns -max -digits 1}
lappend summary [string trim $text]
with_output_to_variable text {report_worst_slack -min -digits 1}
lappend summary [string trim $text]
with_output_to_variable text {report_tns -min -digits 1}
lappend summary [string trim $text]

# clock tree
section $report "clock latency" {report_clock_latency -digits 1}

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc register_of {pin} {
  set inst [$pin instance]
  set master [get_name [$inst cell]]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    return ""
  }
  get_pins -of_objects $inst -filter "name == CLK"
}

# registers on port paths, leaving out the scan enable, which is a mode pin
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk scan_en}} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [register_of $pin]
    if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set clock_pin [register_of $pin]
    if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
  }
}

puts $report "\n== registers on port paths, clock arrival against the mean (ps)\n"
foreach scene $scenes {
  set mean [mean_clock_arrival clk $scene]
  set gaps {}
  dict for {name pin} $port_registers {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} continue
    lappend gaps [list [expr {$arrival - $mean}] $name]
  }
  set gaps [lsort -real -index 0 $gaps]
  set wide [lmap gap $gaps {expr {abs([lindex $gap 0]) > 25.0 ? $gap : [continue]}}]
  puts $report [format "%s: %d registers more than 25 ps off the mean" $scene [llength $wide]]
  foreach gap $wide {
    puts $report [format "  %+6.1f %s" {*}$gap]
  }
  set early [lindex $gaps 0]
  set late [lindex $gaps end]
  puts $report [format "%s: mean %.1f, %d registers, earliest %+.1f (%s), latest %+.1f (%s)" $scene $mean \
    [llength $gaps] {*}$early {*}$late]
  lappend summary [format "clock %s: mean arrival %.1f ps, port registers %+.1f to %+.1f ps" $scene $mean \
    [lindex $early 0] [lindex $late 0]]
}

# clock pin slew at typical, where the limit applies
set slew_scene [expr {"typical" in $scenes ? "typical" : [lindex $scenes 0]}]
set worst_slew 0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_slews -scenes $slew_scene $pin}
  foreach {- late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {$late > $worst_slew} {
      set worst_slew $late
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
lappend summary [format "clock pin slew at %s: %.1f ps at %s" $slew_scene $worst_slew $worst_slew_pin]

# size
set cells 0
set slvt 0
set hold_buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lappend summary [format "cells %d (no taps or fill), area %.1f um2, SLVT %.1f%%, hold buffers %d" \
  $cells $area [expr {100.0 * $slvt / $cells}] $hold_buffers]
section $report "area" {report_design_area}

puts $report "\n== summary\n"
puts $report [join $summary \n]
close $report
