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

# nets whose pins were added, resized or moved lose their wires and are routed again
proc unroute_touched { block before report } {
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
}
