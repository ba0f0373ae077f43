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
source $::env(CROSSTALK_MODEL)

proc extract_all { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # one read for each corner, or the fast corner keeps the slow one's values
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
}

proc slack_line { report label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set line [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $setup $tns $hold $hold_tns]
  puts $report $line
  puts $line
  list $setup $hold
}

# the function mode holds scan_en by case analysis, and the timer then gives its tree no slew;
# sign-off judges the tree's slew and capacitance in either mode, so they are counted and
# repaired with scan_en free, and the case analysis is set again after
proc with_scan_enable_free { body } {
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $port
  set result [uplevel 1 $body]
  set_case_analysis 0 $port
  return $result
}

# pins over their slew or capacitance limit at any corner, on the extracted wires
proc limit_line { report label } {
  with_scan_enable_free {
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
  }
  set line [format "%s: %d pins over the slew limit, %d over the capacitance limit" $label $slews $caps]
  puts $report $line
  puts $line
  expr { $slews + $caps }
}

proc placement_state { block } {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

extract_all [file rootname $::env(ECO_DATABASE)]_before.spef
lassign [slack_line $report "routed, extracted"] setup hold
crosstalk_terms_on
lassign [slack_line $report "routed, extracted, with coupling"] coupled_setup coupled_hold
crosstalk_terms_off
set over_limits [limit_line $report "routed, extracted"]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# hold first, since its buffers cost setup; setup is repaired only where it can be met, and
# the paths between the scan ports and the tiles, which no sizing meets, are left as they are.
# Slew and capacitance come last: setup repair resizes drivers after the router's last design
# repair (on the scan-enable leaves it left one-finger inverters on 12 loads), so the limits are
# repaired once more on the extracted wires and nothing resizes after that.
if { $setup >= $setup_margin && $coupled_setup >= 0 && $hold >= 0 && $coupled_hold >= 0 && $over_limits == 0 } {
  puts $report "no repair needed"
} else {
  remove_fillers
  set before [placement_state $block]
  set hold_before [llength [get_cells -quiet hold*]]
  global_route -start_incremental
  if { $hold < 0 } {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  }
  if { $setup < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }

  # what the coupling terms still break after the hold buffers is repaired with them: hold where
  # neighbours hasten an early edge past the margin, then setup
  crosstalk_terms_on
  if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0 } {
    repair_timing -hold -hold_margin $::env(ECO_COUPLED_HOLD_MARGIN) -setup_margin 0 -verbose
  }
  if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 } {
    repair_timing -setup -setup_margin $::env(ECO_COUPLED_SETUP_MARGIN) -repair_tns 100 -verbose
  }
  crosstalk_terms_off
  with_scan_enable_free {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  }
  detailed_placement
  puts $report "hold buffers added: [expr { [llength [get_cells -quiet hold*]] - $hold_before }]"

  # nets whose pins were added, resized or moved lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(ECO_DATABASE)

extract_all [file rootname $::env(ECO_DATABASE)]_after.spef
slack_line $report "after the round, extracted"
crosstalk_terms_on
slack_line $report "after the round, extracted, with coupling"
crosstalk_terms_off
limit_line $report "after the round, extracted"
close $report
