source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/hold_cells.tcl
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
source $::env(CROSSTALK_MODEL)

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # one read for each corner, or the fast corner keeps the slow one's values
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_line {report label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set line [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $setup $tns $hold]
  puts $report $line
  puts $line
  list $setup $hold
}

# placement and masters before the round
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# both modes hold scan_en by case analysis, and the timer then gives its tree no slew; sign-off
# judges that tree's slew and capacitance all the same, so they are counted and repaired with
# scan_en free
proc with_scan_enable_free {body} {
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $port
  set result [uplevel 1 $body]
  set_case_analysis 0 $port
  return $result
}

proc limit_line {report label} {
  with_scan_enable_free {
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
  }
  set line [format "%s: %d pins over the slew limit, %d over the capacitance limit" $label $slews $caps]
  puts $report $line
  puts $line
  expr {$slews + $caps}
}

extract [file rootname $::env(ECO_DATABASE)]_before.spef
lassign [slack_line $report "routed, extracted"] setup hold
set over_limits [limit_line $report "routed, extracted"]
crosstalk_terms_on
lassign [slack_line $report "routed, extracted, with coupling"] coupled_setup coupled_hold
crosstalk_terms_off
set setup_aim $::env(SETUP_SLACK_MARGIN)
set hold_aim $::env(HOLD_SLACK_MARGIN)
set coupled_setup_aim $::env(COUPLED_SETUP_MARGIN)
if {$coupled_setup >= $coupled_setup_aim && $hold >= $hold_aim && $over_limits == 0} {
  puts $report "no repair needed"
  close $report
  write_db $::env(ECO_DATABASE)
  exit
}

# repair on the extracted wires
remove_fillers
set before [snapshot $block]
global_route -start_incremental
if {$hold < $hold_aim} {
  repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_aim -verbose
}

# setup is repaired with the coupling terms, which slow the long nets of weak drivers; the margin
# covers the new wires, which are only estimated until they are routed
crosstalk_terms_on
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $coupled_setup_aim} {
  repair_timing -setup -setup_margin $coupled_setup_aim -repair_tns 100 -verbose
}
crosstalk_terms_off
if {$over_limits > 0} {
  with_scan_enable_free {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  }
}
detailed_placement

# nets whose pins were added, resized or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "[dict size $touched] nets rerouted"
global_route -end_incremental

set drc_report [file rootname $::env(REPORT)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source [file join $::env(TILE_FLOW_DIR) router_markers.tcl]
set markers [router_markers $drc_report]
puts $report "$markers router markers after the round"
if {$markers > 0} {
  close $report
  utl::error FLW 941 "$markers router markers left after the repair round, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_DATABASE)

extract [file rootname $::env(ECO_DATABASE)]_after.spef
slack_line $report "after the round, extracted"
crosstalk_terms_on
slack_line $report "after the round, extracted, with coupling"
crosstalk_terms_off
limit_line $report "after the round, extracted"
close $report
