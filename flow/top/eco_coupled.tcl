# Repair round with the coupling terms, in a session of one corner. With two corners loaded the
# timer aligns the ports' virtual clocks over both, which read the ports' paths 4.4 ps kinder in
# setup and 2.7 ps kinder in hold than a session of one corner, as the crosstalk check and
# sign-off time them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(PNR_HOLD_HOOK)] && $::env(PNR_HOLD_HOOK) ne "" } {
  source $::env(PNR_HOLD_HOOK)
}
source $::env(CROSSTALK_MODEL)
source $::env(TOP_FLOW)/eco_procs.tcl
if { [llength [get_scenes]] != 1 } {
  error "coupled repair round: one corner a session, [llength [get_scenes]] loaded"
}
set corner [get_name [lindex [get_scenes] 0]]
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

set setup_margin [expr { $corner eq "slow" ? $::env(ECO_COUPLED_SETUP_MARGIN) : 0 }]
set hold_margin $::env(ECO_COUPLED_HOLD_MARGIN)

# a round's new wires are only estimated until they are routed, and the coupling terms read the
# rerouted nets slower than the estimate, so the round is repeated on its own extraction
extract_all [file rootname $::env(ECO_DATABASE)]_before.spef
slack_line $report "$corner, routed, extracted"
crosstalk_terms_on
lassign [slack_line $report "$corner, routed, extracted, with coupling"] setup hold
crosstalk_terms_off
for { set round 1 } { $round <= $::env(ECO_COUPLED_ROUNDS) } { incr round } {
  if { $setup >= $setup_margin && $hold >= $hold_margin } {
    puts $report "$corner, round $round: no repair needed"
    break
  }
  remove_fillers
  set before [placement_state $block]
  global_route -start_incremental
  crosstalk_terms_on
  if { $hold < $hold_margin } {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  }
  if { $corner eq "slow" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }
  crosstalk_terms_off
  with_scan_enable_free {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  }
  detailed_placement
  space_scan_outputs $block
  unroute_touched $block $before $report
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_all [file rootname $::env(ECO_DATABASE)]_round$round.spef
  crosstalk_terms_on
  lassign [slack_line $report "$corner, round $round, extracted, with coupling"] setup hold
  crosstalk_terms_off
}
write_db $::env(ECO_DATABASE)

extract_all [file rootname $::env(ECO_DATABASE)]_after.spef
slack_line $report "$corner, after the round, extracted"
crosstalk_terms_on
slack_line $report "$corner, after the round, extracted, with coupling"
crosstalk_terms_off
limit_line $report "$corner, after the round, extracted"
close $report
