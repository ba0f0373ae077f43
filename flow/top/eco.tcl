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
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

source $::env(TOP_FLOW)/eco_procs.tcl

extract_all [file rootname $::env(ECO_DATABASE)]_before.spef
lassign [slack_line $report "routed, extracted"] setup hold
set over_limits [limit_line $report "routed, extracted"]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# hold first, since its buffers cost setup; setup is repaired only where it can be met, and
# the paths between the scan ports and the tiles, which no sizing meets, are left as they are.
# Slew and capacitance come last: setup repair resizes drivers after the router's last design
# repair (on the scan-enable leaves it left one-finger inverters on 12 loads), so the limits are
# repaired once more on the extracted wires. The coupling terms are left to the rounds of one
# corner that follow (eco_coupled.tcl).
# Hold buffers from the clock-tree stage that the routed wires no longer need are removed first
# where they cost setup, which the coupling terms then take more of.
set needless_setup $::env(ECO_NEEDLESS_HOLD_SETUP)
set needless_margin [expr { $hold_margin + $::env(ECO_NEEDLESS_HOLD_MARGIN) }]
set short [hold_buffers_short_of_setup $needless_setup]
puts $report "hold buffers short of $needless_setup ps of setup: $short"
if { $setup >= $setup_margin && $hold >= 0 && $over_limits == 0 && $short == 0 } {
  puts $report "no repair needed"
} else {
  remove_fillers
  set before [placement_state $block]
  global_route -start_incremental
  if { $short } {
    remove_needless_hold $needless_setup $needless_margin $report
    lassign [slack_line $report "needless hold buffers removed, estimated"] setup hold
  }
  set hold_before [llength [get_cells -quiet hold*]]
  if { $hold < 0 } {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  }
  if { $setup < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }

  with_scan_enable_free {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  }
  detailed_placement
  puts $report "hold buffers added: [expr { [llength [get_cells -quiet hold*]] - $hold_before }]"

  space_scan_outputs $block
  unroute_touched $block $before $report
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(ECO_DATABASE)

extract_all [file rootname $::env(ECO_DATABASE)]_after.spef
slack_line $report "after the round, extracted"
limit_line $report "after the round, extracted"
close $report
