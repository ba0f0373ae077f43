source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
write_def $::env(PLACED_DEF)

set report [open $::env(REPORT) w]
proc section {report title command} {
  puts $report "\n== $title\n"
  uplevel 1 [list with_output_to_variable ::section_text $command]
  puts $report [string trim $::section_text]
}

# slack at both corners
section $report "setup, worst slack (ps)" {report_worst_slack -max -digits 1}
section $report "setup, total negative slack (ps)" {report_tns -max -digits 1}
section $report "hold, worst slack (ps)" {report_worst_slack -min -digits 1}
section $report "setup endpoints, slow corner" {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
section $report "worst setup paths, slow corner" {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance} -digits 1}
section $report "hold endpoints, fast corner" {report_checks -path_delay min -scenes fast -group_path_count 10 -format end}

# size
section $report "area" {report_design_area}

# scan enable tree
set enable_net [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set buffers 0
set pending [list $enable_net]
set scan_pins 0
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      incr buffers
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr scan_pins
    }
  }
}
puts $report "\n== scan enable tree\n\n$buffers buffers drive $scan_pins scan enable pins"

section $report "congestion, global route of the placed cells" {
  global_route -allow_congestion -congestion_report_file [file rootname $::env(REPORT)]_congestion.rpt -verbose
}
close $report

source $::env(COMMON_DIR)/abstract.tcl
