source [file join [file dirname [info script]] .. common view_session.tcl]

# insertion delay, which the top balances to
set report [open [file rootname $::env(VIEW_LIB)].rpt w]
puts $report [format "%s: mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
with_output_to_variable text {report_clock_latency -digits 1}
puts $report [string trim $text]
close $report

write_timing_model -library_name grebe_tile_$corner -cell_name grebe_tile $::env(VIEW_LIB)
