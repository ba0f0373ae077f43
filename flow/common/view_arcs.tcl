# Static timing of a routed level at the points of its timing view's tables. An input's setup
# and hold are formed as the view writer forms an arc (data delay from the port plus the
# library check minus the capture clock latency for setup, the reverse for hold), so the port
# budgets and the clock uncertainty drop out. An output's clock-to-output is its latest and
# earliest arrival from the rising edge at the clock port. The clock port keeps no transition,
# as in the session that writes the view, so the values stand for the tables' first row.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# With CONSTRAINTS_OUT set, the session reads one mode's constraints as written, drivers
# included, on a wrapper of the view and lists the transition that each input is driven with
# and the load outside each output's pin, so that the points include them.
if {[info exists ::env(CONSTRAINTS_OUT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set out [open $::env(CONSTRAINTS_OUT) w]
  set count 0
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set values {}
    if {$direction eq "input"} {
      foreach min_max {max min} {
        foreach edge {rise fall} {
          lappend values [format %.3f [get_property $port slew_${min_max}_$edge]]
        }
      }
    } elseif {$direction eq "output"} {
      foreach min_max {max min} {
        set load [expr {[sta::port_ext_pin_cap $port $min_max] + [sta::port_ext_wire_cap $port $min_max]}]
        lappend values [format %.4f [expr {$load * 1e15}]]
      }
    } else {
      error "port [get_full_name $port] is $direction"
    }
    puts $out "$direction [get_full_name $port] [lsort -real -unique $values]"
    incr count
  }
  puts $out "end $count"
  close $out
  exit
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst setup (max) and hold (min) arc for one input edge, from one search of the port's paths
proc worst_checks {port edge} {
  array set worst {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set path [$end path]
    set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    set min_max [$end min_max]
    if {$min_max eq "max"} {
      set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
    } else {
      set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
    }
    if {![info exists worst($min_max,$edge)] || $value > $worst($min_max,$edge)} {
      set worst($min_max,$edge) $value
    }
  }
  return [array get worst]
}

# latest (max) or earliest (min) arrival at an output for one edge
proc output_arrival {port edge min_max} {
  set found ""
  foreach end [find_timing_paths -${edge}_to $port -path_delay $min_max -endpoint_path_count 1] {
    if {![$end is_output_delay]} continue
    set value [$end data_arrival_time]
    if {$found eq "" || ($min_max eq "max" && $value > $found) || ($min_max eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc shown {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f [expr {$value * 1e12}]]
}

set points [open $::env(POINTS)]
set out [open $::env(OUT) w]
set measured 0
set outputs {}
while {[gets $points line] >= 0} {
  lassign $line kind name
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts $out "$kind $name port none"
    continue
  }
  if {$kind eq "output"} {
    lappend outputs $port $name [lrange $line 2 end]
    continue
  }
  # the script's time unit follows the first library read: the kit's, in ps
  foreach point [lrange $line 2 end] {
    set_input_transition $point $port
    array unset worst
    array set worst [worst_checks $port rise]
    array set worst [worst_checks $port fall]
    set row [list $kind $name $point]
    foreach key {max,rise max,fall min,rise min,fall} {
      lappend row [shown [expr {[info exists worst($key)] ? $worst($key) : ""}]]
    }
    puts $out [join $row]
    incr measured
  }
  # back to none, as the constraints leave it
  set_input_transition 0 $port
}
close $points

# The clock-to-output tables carry no derate, so outputs are timed without it. The timer keeps
# the load that a net's parasitics were reduced with and takes a later set_load only where it
# is larger, so every output takes its next load in one pass and the parasitics are read again.
unset_timing_derate
set passes 0
foreach {port name loads} $outputs {
  set passes [expr {max($passes, [llength $loads])}]
}
for {set pass 0} {$pass < $passes} {incr pass} {
  foreach {port name loads} $outputs {
    if {$pass < [llength $loads]} {
      set_load [lindex $loads $pass] $port
    }
  }
  read_spef $::env(SPEF)
  foreach {port name loads} $outputs {
    if {$pass >= [llength $loads]} continue
    set row [list output $name [lindex $loads $pass]]
    foreach min_max {max min} {
      foreach edge {rise fall} {
        lappend row [shown [output_arrival $port $edge $min_max]]
      }
    }
    puts $out [join $row]
    incr measured
  }
}
puts $out "end $measured"
close $out
