foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# the port budgets count from the built tree, as in the session that wrote the view
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Both sessions measure an arc the way the view writer forms it, so the port budgets
# and the clock uncertainty drop out. A setup arc is the worst over the port's register
# checks of (data delay from the port + library setup time - capture clock latency), and
# a hold arc the worst of (capture clock latency + library hold time - data delay).
# Clock-to-output is the latest (max) or earliest (min) arrival at the port, counted from
# the rising edge at 0. In the view's cell the delay and latency are zero, so its setup
# and hold are the table values at the set transitions.
proc check_arc {port edge min_max} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $min_max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set path [$end path]
    set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    if {$min_max eq "max"} {
      set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
    } else {
      set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc output_arc {port edge min_max} {
  set found ""
  foreach end [find_timing_paths -${edge}_to $port -path_delay $min_max -endpoint_path_count 100] {
    if {![$end is_output_delay]} continue
    set value [$end data_arrival_time]
    if {$found eq "" || ($min_max eq "max" && $value > $found) || ($min_max eq "min" && $value < $found)} {
      set found $value
    }
  }
  return $found
}

# each chosen port at each of its sample points, in ps of transition for an input and fF of
# load for an output, in every session alike
proc measure_port {values name class port point} {
  if {[get_property $port direction] eq "input"} {
    set arcs {setup max check_arc hold min check_arc}
  } else {
    set arcs {clock_to_output_max max output_arc clock_to_output_min min output_arc}
  }
  foreach {arc min_max measure} $arcs {
    foreach edge {rise fall} {
      set value [$measure $port $edge $min_max]
      if {$value eq ""} {
        puts $values "$name $class ${arc}_$edge $point none"
      } else {
        puts $values [format "%s %s %s_%s %s %.3f" $name $class $arc $edge $point [expr {$value * 1e12}]]
      }
    }
  }
}

set samples [open $::env(SAMPLES)]
set values [open $::env(VALUES) w]
set outputs {}
while {[gets $samples line] >= 0} {
  lassign $line name class
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts $values "$name $class port none"
    continue
  }
  if {[get_property $port direction] ne "input"} {
    lappend outputs $name $class $port [lrange $line 2 end]
    continue
  }
  foreach point [lrange $line 2 end] {
    set_input_transition $point $port
    measure_port $values $name $class $port $point
  }
}
close $samples

# The timer keeps the load that a net's parasitics were reduced with and takes a later set_load
# only where it is larger, so the outputs take their next load together and the parasitics are
# read again.
set passes 0
foreach {name class port loads} $outputs {
  set passes [expr {max($passes, [llength $loads])}]
}
for {set pass 0} {$pass < $passes} {incr pass} {
  foreach {name class port loads} $outputs {
    if {$pass < [llength $loads]} {
      set_load [lindex $loads $pass] $port
    }
  }
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  }
  foreach {name class port loads} $outputs {
    if {$pass < [llength $loads]} {
      measure_port $values $name $class $port [lindex $loads $pass]
    }
  }
}
puts $values "end"
close $values
