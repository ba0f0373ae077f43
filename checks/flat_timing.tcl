source [file join [file dirname [info script]] .. flow common flat_load.tcl]

if {$::env(CHECK) eq "setup"} {
  set slack [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  with_output_to_variable paths {report_checks -path_delay max -group_path_count 10 -format end}
  with_output_to_variable worst {report_checks -path_delay max -fields {fanout capacitance} -digits 1}
} else {
  set slack [sta::worst_slack -min]
  set total [sta::total_negative_slack -min]
  with_output_to_variable paths {report_checks -path_delay min -group_path_count 10 -format end}
  with_output_to_variable worst {report_checks -path_delay min -digits 1}
}
set report [open $::env(REPORT) w]
puts $report "$paths\n$worst"
close $report

set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
puts [format "flat-timing %s at the %s corner: %s, worst slack %.1f ps, total negative slack %.1f ps" \
  $::env(CHECK) $::env(CORNER) $verdict $slack $total]
if {$verdict ne "PASS"} {
  exit 1
}
