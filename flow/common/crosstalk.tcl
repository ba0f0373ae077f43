# crosstalk check of a routed layout at one corner: setup (late edges) or hold (early edges) on
# its extracted wires, without and with the coupling terms of CROSSTALK_MODEL; fails on a
# negative slack with coupling
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CROSSTALK_DB)
set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_scenes]] != 1} {
  error "crosstalk check: one corner a session, [llength [get_scenes]] loaded"
}
set corner [get_name [lindex [get_scenes] 0]]
read_spef $::env(CROSSTALK_SPEF)
source $::env(CROSSTALK_MODEL)

# a SPEF of another layout or a cut one leaves nets on estimated or no wires
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "crosstalk check: no count of unannotated drivers in: $annotation"
}
set nets [llength [get_nets *]]
if {$unannotated > 0.01 * $nets} {
  error "crosstalk check: $unannotated of $nets nets have no parasitics in $::env(CROSSTALK_SPEF)"
}

set check $::env(CROSSTALK_CHECK)
switch $check {
  setup { set side max }
  hold { set side min }
  default { error "crosstalk check: CROSSTALK_CHECK is setup or hold, not $check" }
}
set loss_limit [expr {[info exists ::env(CROSSTALK_LOSS)] ? $::env(CROSSTALK_LOSS) : 5.0}]
set slack_limit [expr {[info exists ::env(CROSSTALK_LIMIT)] ? $::env(CROSSTALK_LIMIT) : 0.0}]

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# endpoints: data pins of registers and macros, and outputs
set endpoints [concat [all_registers -data_pins] [get_ports -filter "direction == output"]]

# stages: each net with one driving pin or input port, and its loads
set stages {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set inputs {}
  if {[llength $drivers] == 1} {
    set inst [get_cells -of_objects $drivers]
    set clocks [get_pins -quiet -of_objects $inst -filter "direction == input && is_register_clock == 1"]
    set inputs [expr {[llength $clocks] ? $clocks : [get_pins -quiet -of_objects $inst -filter "direction == input"]}]
  } elseif {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1} continue
  } else {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $loads]} continue
  lappend stages [list [get_full_name $net] $drivers $inputs $loads]
}

# arrival at each stage's loads (the latest for setup, the earliest for hold) and at its critical
# input, and slack at each endpoint. The critical input is taken in each timing anew: among the
# inputs that arrive before the load, the latest for setup and the earliest for hold, since an
# input that arrives after the load does not set its arrival.
# a register's clock pin counts by the rising edge that launches its data; arrival_max of the pin
# would give the falling edge, half a period later
proc arrival {pin side} {
  if {[get_property $pin is_register_clock]} {
    return [get_property $pin arrival_${side}_rise]
  }
  get_property $pin arrival_$side
}

proc extreme {side pins} {
  set best ""
  set best_pin ""
  foreach pin $pins {
    set value [arrival $pin $side]
    if {[number $value] && ($best eq "" || ($side eq "max" ? $value > $best : $value < $best))} {
      set best $value
      set best_pin $pin
    }
  }
  list $best $best_pin
}

proc snapshot {side} {
  global stages endpoints
  set result {}
  foreach stage $stages {
    lassign $stage name driver inputs loads
    set out [lindex [extreme $side $loads] 0]
    set in ""
    if {$out ne ""} {
      set causal {}
      foreach pin $inputs {
        set value [arrival $pin $side]
        if {[number $value] && $value <= $out} { lappend causal $pin }
      }
      set in [lindex [extreme $side $causal] 0]
    }
    dict set result stage $name [list $in $out]
  }
  foreach pin $endpoints {
    set value [get_property $pin slack_$side]
    if {[number $value]} { dict set result end [get_full_name $pin] $value }
  }
  return $result
}

proc worst {slacks} {
  set least ""
  dict for {name value} $slacks {
    if {$least eq "" || $value < $least} { set least $value }
  }
  return $least
}

crosstalk_terms_off
set plain [snapshot $side]
with_output_to_variable plain_path {report_checks -path_delay $side -fields {capacitance slew net} -digits 2}
crosstalk_terms_on
set coupled [snapshot $side]
with_output_to_variable coupled_path {report_checks -path_delay $side -fields {capacitance slew net} -digits 2}
crosstalk_terms_off

set plain_ends [dict get $plain end]
set coupled_ends [dict get $coupled end]
if {![dict size $plain_ends] || [dict size $plain_ends] != [dict size $coupled_ends]} {
  error "crosstalk check: [dict size $plain_ends] timed endpoints without coupling, [dict size $coupled_ends] with"
}
set plain_worst [worst $plain_ends]
set coupled_worst [worst $coupled_ends]

# endpoints by their loss of slack
set losses {}
dict for {name value} $plain_ends {
  lappend losses [list $name [expr {$value - [dict get $coupled_ends $name]}] $value [dict get $coupled_ends $name]]
}
set losses [lsort -real -decreasing -index 1 $losses]
set counted 0
set failing 0
foreach entry $losses {
  if {[lindex $entry 1] > $loss_limit} { incr counted }
  if {[lindex $entry 3] < $slack_limit} { incr failing }
}

# stages by their change of delay: later for setup, sooner for hold
set changes {}
dict for {name values} [dict get $plain stage] {
  lassign $values in out
  lassign [dict get $coupled stage $name] in2 out2
  if {$out eq "" || $out2 eq ""} continue
  set before [expr {$in eq "" ? $out : $out - $in}]
  set after [expr {$in2 eq "" ? $out2 : $out2 - $in2}]
  set change [expr {$side eq "max" ? $after - $before : $before - $after}]
  lappend changes [list $name $change $before $after]
}
set changes [lsort -real -decreasing -index 1 $changes]

# every endpoint and stage, for a closer look
set table [open [file rootname $::env(CROSSTALK_REPORT)]_endpoints.csv w]
puts $table "endpoint,loss,without,with"
foreach entry $losses {
  puts $table [join $entry ,]
}
close $table
set table [open [file rootname $::env(CROSSTALK_REPORT)]_stages.csv w]
puts $table "net,change,without,with"
foreach entry $changes {
  puts $table [join $entry ,]
}
close $table

set report [open $::env(CROSSTALK_REPORT) w]
puts $report "crosstalk check, $check at corner $corner"
puts $report "model: $::crosstalk_model_name"
puts $report "layout: $::env(CROSSTALK_DB)"
puts $report "parasitics: $::env(CROSSTALK_SPEF)"
puts $report ""
puts $report [format "worst slack without coupling: %.2f ps" $plain_worst]
puts $report [format "worst slack with coupling:    %.2f ps" $coupled_worst]
puts $report [format "endpoints timed: %d; losing more than %.1f ps: %d; under %.1f ps with coupling: %d" \
  [llength $losses] $loss_limit $counted $slack_limit $failing]
set bins {0 5 10 20 50 100}
set counts [lrepeat [llength $bins] 0]
foreach entry $losses {
  set loss [lindex $entry 1]
  for {set i [expr {[llength $bins] - 1}]} {$i >= 0} {incr i -1} {
    if {$loss >= [lindex $bins $i]} { lset counts $i [expr {[lindex $counts $i] + 1}]; break }
  }
}
puts -nonewline $report "losses of slack by range (ps):"
for {set i 0} {$i < [llength $bins]} {incr i} {
  set upper [expr {$i + 1 < [llength $bins] ? "-[lindex $bins [expr {$i + 1}]]" : " and over"}]
  puts -nonewline $report " [lindex $bins $i]$upper: [lindex $counts $i];"
}
puts $report ""
puts $report ""
puts $report "== ten largest losses of slack (ps): endpoint, loss, without, with"
foreach entry [lrange $losses 0 9] {
  puts $report [format "%s %.2f %.2f %.2f" {*}$entry]
}
puts $report ""
puts $report "== ten largest delay changes (ps) of a net's stage (driver and wire, [expr {$side eq "max" ? "later" : "sooner"}]): net, change, without, with"
foreach entry [lrange $changes 0 9] {
  puts $report [format "%s %.2f %.2f %.2f" {*}$entry]
}
puts $report ""
puts $report "== worst path without coupling"
puts $report [string trim $plain_path]
puts $report ""
puts $report "== worst path with coupling"
puts $report [string trim $coupled_path]
puts $report ""
set verdict [expr {$coupled_worst >= $slack_limit ? "PASS" : "FAIL"}]
puts $report [format "%s: crosstalk %s at %s, worst slack %.2f ps with coupling (%.2f ps without), %d endpoints lose more than %.1f ps" \
  $verdict $check $corner $coupled_worst $plain_worst $counted $loss_limit]
close $report
puts [format "%s: crosstalk %s at %s, worst slack %.2f ps with coupling (%.2f ps without), %d endpoints lose more than %.1f ps" \
  $verdict $check $corner $coupled_worst $plain_worst $counted $loss_limit]
if {$verdict ne "PASS"} {
  exit 1
}
