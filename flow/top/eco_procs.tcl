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

set ::rerouted_nets {}
source $::env(TOP_FLOW)/scan_out_ndr.tcl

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
  # nets that a removed buffer joined
  foreach name $::rerouted_nets {
    set net [$block findNet [string map {\\ {}} $name]]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched $name $net
    }
  }
  set ::rerouted_nets {}
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "[dict size $touched] nets routed again"
}

# hold buffers that an earlier repair placed on estimated wires and that the routed ones no longer
# need, on paths short of setup. A buffer goes where the path through it keeps the margin without
# the delay from its input to its last load, the larger of the early and late delays, so that
# neither corner loses more than that. Each is judged at its turn, with those before it gone.
proc hold_buffers_short_of_setup { setup_limit } {
  set short 0
  foreach inst [get_cells -quiet hold*] {
    set slack [get_property [get_pins -quiet [get_full_name $inst]/Y] slack_max]
    if { [string is double -strict $slack] && $slack < $setup_limit } {
      incr short
    }
  }
  return $short
}

proc remove_needless_hold { setup_limit hold_margin report } {
  set removed {}
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    set output [get_pins -quiet $name/Y]
    set input [get_pins -quiet $name/A]
    if { [llength $output] != 1 || [llength $input] != 1 } {
      continue
    }
    set setup [get_property $output slack_max]
    if { ![string is double -strict $setup] || $setup >= $setup_limit } {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if { ![llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]] } {
      continue
    }
    set delay 0
    foreach side {min max} {
      set start [get_property $input arrival_$side]
      foreach load $loads {
        set delay [expr { max($delay, [get_property $load arrival_$side] - $start) }]
      }
    }
    set hold [get_property $output slack_min]
    if { $hold - $delay < $hold_margin } {
      continue
    }
    set nets [list [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]]
    remove_buffers $name
    if { [llength [get_cells -quiet $name]] } {
      continue
    }
    lappend removed $name
    lappend ::rerouted_nets {*}$nets
    puts $report [format "%s removed: setup %.1f ps, hold %.1f ps, %.1f ps from its input to its loads" \
      $name $setup $hold $delay]
  }
  puts $report "needless hold buffers removed: [llength $removed]"
  return [llength $removed]
}
