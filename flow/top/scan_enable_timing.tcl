source [file join [file dirname [info script]] .. common flat_load.tcl]

# both modes hold scan_en by case analysis, so it is freed and launched at the clock edge;
# settling before a capture edge is the period less the worst setup slack
set port [get_ports scan_en]
unset_case_analysis $port
set_input_delay 0 -clock clk $port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port

set period [get_property [get_clocks clk] period]
set setup_path [find_timing_paths -from $port -path_delay max]
set hold_path [find_timing_paths -from $port -path_delay min]
if { [llength $setup_path] == 0 || [llength $hold_path] == 0 } {
  puts "scan-enable timing: FAIL, no path from scan_en"
  exit 1
}
set setup_slack [get_property $setup_path slack]
set hold_slack [get_property $hold_path slack]
set setup_end [get_full_name [get_property $setup_path endpoint]]
set hold_end [get_full_name [get_property $hold_path endpoint]]
set latest [get_property $setup_path arrival]
set earliest [get_property $hold_path arrival]

set report [open $::env(REPORT) w]
puts $report [format "corner %s, period %.1f ps" $::env(CORNER) $period]
puts $report [format "worst setup path: arrival %.1f ps at %s" $latest $setup_end]
puts $report [format "settling time before a capture edge at the clk pin: %.1f ps" [expr { $period - $setup_slack }]]
puts $report [format "worst hold path: arrival %.1f ps at %s" $earliest $hold_end]
puts $report [format "hold slack with scan_en changing at the edge: %.1f ps" $hold_slack]
with_output_to_variable text { report_checks -from $port -path_delay max -digits 1 }
puts $report $text
with_output_to_variable text { report_checks -from $port -path_delay min -digits 1 }
puts $report $text
close $report
puts [format "scan-enable timing at %s: settling %.1f ps, hold slack %.1f ps" $::env(CORNER) \
  [expr { $period - $setup_slack }] $hold_slack]
