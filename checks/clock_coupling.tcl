# one corner of a routed level in the open static timer, on the plain SPEF or on a late SPEF
# (-max) and an early one (-min) that bound the coupling on the clock nets
set out [open $::env(SNAPSHOT).part w]

proc fail {message} {
  global out
  puts $out "error\t$message"
  close $out
  puts "clock coupling session: $message"
  exit 1
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

if {[catch {
  foreach library $::env(LIB_FILES) { read_liberty $library }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
} message]} { fail "design not loaded: $message" }

# parasitics
if {[info exists ::env(SPEF)]} {
  set mode plain
  if {[catch {read_spef $::env(SPEF)} message]} { fail "SPEF not read: $message" }
} else {
  set mode bound
  if {[catch {read_spef -max $::env(SPEF_LATE)} message]} { fail "late SPEF not read: $message" }
  if {[catch {read_spef -min $::env(SPEF_EARLY)} message]} { fail "early SPEF not read: $message" }
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { fail "constraints not read: $message" }
set_propagated_clock [all_clocks]
puts $out "session\t$mode\t$::env(CORNER)"

# clock nets, from each clock's source ports through every cell whose output carries a clock
set pending {}
set source_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    # a port's own net carries its name
    set net [get_nets -quiet [get_full_name $source]]
    if {![llength $net]} { fail "no net at clock source [get_full_name $source]" }
    lappend pending $net
    dict set source_pins [get_full_name $net] $source
  }
}
if {![llength $pending]} { fail "no clock source" }
set clock_nets {}
set unloaded {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] > 1} { fail "clock net $name has [llength $driver] drivers" }
  if {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    set input {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} { lappend input $pin }
    }
    if {[llength $input] != 1} { fail "clock net $name: driver [get_full_name $driver] has [llength $input] clock inputs" }
    set kind [get_property $cell ref_name]
  } else {
    if {![dict exists $source_pins $name]} { fail "clock net $name has neither a driving pin nor a clock source" }
    set driver [dict get $source_pins $name]
    set input $driver
    set kind port
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  # a tree buffer left without sinks has no wire to extract and nothing to time
  if {![llength $loads]} {
    lappend unloaded $name
    continue
  }
  set leaf 1
  foreach pin $loads {
    foreach next [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $next]} {
        lappend pending [get_nets -of_objects $next]
        set leaf 0
      }
    }
  }
  dict set clock_nets $name [list $net $driver $input $kind $loads $leaf]
}
puts $out "unloaded\t[llength $unloaded]\t[join $unloaded { }]"

# annotation: every clock driver on extracted wire, at both ends of the bound
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in: $annotation"
}
set drivers [dict create]
dict for {name values} $clock_nets {
  dict set drivers [get_full_name [lindex $values 1]] $name
}
set bare {}
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {[dict exists $drivers $pin]} { lappend bare [dict get $drivers $pin] }
}
set scene [sta::cmd_scene]
dict for {name values} $clock_nets {
  set net [lindex $values 0]
  foreach side {max min} {
    if {[$net wire_capacitance $scene $side] <= 0.0} { lappend bare "$name ($side)" }
  }
}
puts $out "annotation\t$unannotated\t[llength [get_nets *]]\t[llength $bare]\t[join [lrange $bare 0 9] { }]"

# arrivals and slews on the clock nets, rising and falling, late and early
proc pin_line {pin} {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise slew_min_rise} {
    lappend values [get_property $pin $property]
  }
  return "pin\t[get_full_name $pin]\t[join $values \t]"
}

dict for {name values} $clock_nets {
  lassign $values net driver input kind loads leaf
  set load_names [lmap pin $loads { get_full_name $pin }]
  puts $out [join [list net $name $leaf $kind [get_full_name $driver] [get_full_name $input] \
    [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
    [format %.4f [expr {[$net wire_capacitance $scene min] * 1e15}]] [join $load_names " "]] \t]
  puts $out [pin_line $input]
  if {$kind ne "port"} { puts $out [pin_line $driver] }
  foreach pin $loads { puts $out [pin_line $pin] }
}

# every timed endpoint with its worst path's slack
proc endpoints {side tag} {
  global out
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out "end\t$tag\t[get_full_name [$end pin]]\t[ps [$end slack]]"
  }
}

endpoints max max
endpoints min min

# worst slack by the kind of path, to tell port budgets from paths inside the level
set kinds [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]] \
  registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
foreach side {max min} {
  foreach {kind filter} $kinds {
    set found [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1]
    foreach end $found {
      puts $out "kind\t$side\t$kind\t[get_full_name [$end pin]]\t[ps [$end slack]]"
    }
  }
}

report_checks -path_delay max -fields {slew cap net} -digits 2 > $::env(PATHS)
report_checks -path_delay min -fields {slew cap net} -digits 2 >> $::env(PATHS)

# setup once more without the common-path credit, since launch and capture take different edges
sta::set_crpr_enabled 0
endpoints max max_uncredited
sta::set_crpr_enabled 1

puts $out "complete"
close $out
file rename -force $::env(SNAPSHOT).part $::env(SNAPSHOT)
exit 0
