# Static timing of a routed level at the constrained-transition points of its timing view.
# For each input and point: the worst setup and hold over the input's register checks, for a
# rising and a falling input, formed as the view writer forms an arc (data delay from the port
# plus the library check minus the capture clock latency for setup, the reverse for hold), so
# the port budgets and the clock uncertainty drop out. The clock port keeps no transition, as
# in the session that writes the view, so the values stand for the tables' first row.
# Inputs (environment): LIB_FILES, NETLISTS, TOP, SPEF, SDC, POINTS (lines of port and points
# in ps), OUT.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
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

proc shown {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f [expr {$value * 1e12}]]
}

set points [open $::env(POINTS)]
set out [open $::env(OUT) w]
set measured 0
while {[gets $points line] >= 0} {
  set name [lindex $line 0]
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts $out "$name port none"
    continue
  }
  foreach slew [lrange $line 1 end] {
    # the script's time unit follows the first library read: the kit's, in ps
    set_input_transition $slew $port
    set row [list $name $slew]
    array unset worst
    array set worst [worst_checks $port rise]
    array set worst [worst_checks $port fall]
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
puts $out "end $measured"
close $out
