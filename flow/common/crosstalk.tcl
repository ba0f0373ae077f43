# crosstalk check of a routed layout at one corner: setup (late edges) or hold (early edges) on
# its extracted wires, without and with the coupling terms of CROSSTALK_MODEL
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

set check $::env(CROSSTALK_CHECK)
switch $check {
  setup { set side max; set later later }
  hold { set side min; set later sooner }
  default { error "crosstalk check: CROSSTALK_CHECK is setup or hold, not $check" }
}

set report [open $::env(CROSSTALK_REPORT) w]
puts $report "crosstalk check, $check at corner $corner"
puts $report "layout: $::env(CROSSTALK_DB)"
puts $report "parasitics: $::env(CROSSTALK_SPEF)"
puts $report "constraints: $::env(CROSSTALK_SDC)"

set faults {}
set summary {}

proc finish {} {
  global report faults summary check corner limits_text
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set line "$verdict: crosstalk $check at $corner"
  if {[llength $faults]} { append line " ([join $faults {, }])" }
  foreach part [concat $summary [list "limits: $limits_text"]] { append line ", $part" }
  puts $report ""
  puts $report $line
  close $report
  puts $line
  exit [expr {[llength $faults] ? 1 : 0}]
}

# limits; one given from outside must equal its line in the check's makefile, so that a run
# cannot pass on limits of its own
set limit_units {CROSSTALK_LIMIT ps CROSSTALK_LOSS ps CROSSTALK_UNANNOTATED %}
set committed {}
set file [open $::env(CROSSTALK_LIMITS_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(CROSSTALK_[A-Z_]+)\s*:=\s*(\S+)\s*$} $line -> name value]} {
    dict set committed $name $value
  }
}
close $file
set limits_text {}
dict for {name unit} $limit_units {
  if {![dict exists $committed $name]} {
    error "crosstalk check: no value of $name in $::env(CROSSTALK_LIMITS_FILE)"
  }
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "crosstalk check: $name is not set to a number"
  }
  set limit($name) $::env($name)
  lappend limits_text "[string tolower [string range $name 10 end]] $limit($name) $unit"
  if {$limit($name) != [dict get $committed $name]} {
    lappend faults "$name $limit($name) differs from the committed [dict get $committed $name]"
  }
}
set limits_text [join $limits_text ", "]
if {[llength $faults]} finish

read_spef $::env(CROSSTALK_SPEF)
source $::env(CROSSTALK_MODEL)
puts $report "model: $::crosstalk_model_name"

# a SPEF of another layout or a cut one leaves nets on estimated or no wires
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "crosstalk check: no count of unannotated drivers in: $annotation"
}
set nets [llength [get_nets *]]
puts $report "nets: $nets, unannotated drivers: $unannotated"
if {$unannotated > $limit(CROSSTALK_UNANNOTATED) / 100.0 * $nets} {
  lappend faults "$unannotated of $nets nets without parasitics"
  finish
}

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# endpoints: data pins of registers and macros, and outputs
set endpoints [concat [all_registers -data_pins] [get_ports -filter "direction == output"]]
set clock_pins [all_registers -clock_pins]

# routed wire of a net, from the database
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc wire_of {name} {
  global block microns
  set dbnet [$block findNet $name]
  if {$dbnet eq "NULL"} { set dbnet [$block findNet [string map {\\ {}} $name]] }
  if {$dbnet eq "NULL" || [$dbnet getWire] eq "NULL"} { return {} }
  list [expr {[[$dbnet getWire] getLength] / $microns}] [expr {[$dbnet getNonDefaultRule] ne "NULL"}]
}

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
  set load_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  set loads [concat $load_pins [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {![llength $loads]} continue
  set clock 0
  foreach pin $load_pins {
    if {[llength [get_property $pin clocks]]} { set clock 1; break }
  }
  set name [get_full_name $net]
  lappend stages [list $name $drivers $inputs $loads $clock [lindex [wire_of $name] 0]]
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
  foreach pin $pins {
    set value [arrival $pin $side]
    if {[number $value] && ($best eq "" || ($side eq "max" ? $value > $best : $value < $best))} {
      set best $value
    }
  }
  return $best
}

proc snapshot {side} {
  global stages endpoints clock_pins
  set result {}
  foreach stage $stages {
    lassign $stage name drivers inputs loads
    set out [extreme $side $loads]
    set in ""
    if {$out ne ""} {
      set causal {}
      foreach pin $inputs {
        set value [arrival $pin $side]
        if {[number $value] && $value <= $out} { lappend causal $pin }
      }
      set in [extreme $side $causal]
    }
    if {[catch {get_property $drivers slew_$side} slew] || ![number $slew]} { set slew "" }
    dict set result stage $name [list $in $out $slew]
  }
  foreach pin $endpoints {
    set value [get_property $pin slack_$side]
    if {[number $value]} { dict set result end [get_full_name $pin] $value }
  }
  foreach pin $clock_pins {
    dict set result clock [get_full_name $pin] [list [arrival $pin max] [arrival $pin min]]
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
set losing 0
set counted 0
set failing 0
foreach entry $losses {
  if {[lindex $entry 1] > 0} { incr losing }
  if {[lindex $entry 1] > $limit(CROSSTALK_LOSS)} { incr counted }
  if {[lindex $entry 3] < $limit(CROSSTALK_LIMIT)} { incr failing }
}

# stages by their change of delay, with the slew of the plain timing
set kind [dict create]
foreach stage $stages { dict set kind [lindex $stage 0] [lrange $stage 4 5] }
set changes {}
dict for {name values} [dict get $plain stage] {
  lassign $values in out slew
  lassign [dict get $coupled stage $name] in2 out2
  if {$out eq "" || $out2 eq ""} continue
  set before [expr {$in eq "" ? $out : $out - $in}]
  set after [expr {$in2 eq "" ? $out2 : $out2 - $in2}]
  set change [expr {$side eq "max" ? $after - $before : $before - $after}]
  lappend changes [concat [list $name $change $before $after] [dict get $kind $name] [list $slew]]
}
set changes [lsort -real -decreasing -index 1 $changes]

# clock arrivals with and without coupling
set clock_moved 0
set clock_largest 0.0
dict for {name values} [dict get $plain clock] {
  foreach before $values after [dict get $coupled clock $name] {
    if {![number $before] || ![number $after]} continue
    set moved [expr {abs($after - $before)}]
    if {$moved > 0.005} { incr clock_moved }
    if {$moved > $clock_largest} { set clock_largest $moved }
  }
}

# clock tree: from each register clock pin's net up through the clocked input of each driver
set leaves {}
foreach pin $clock_pins {
  set net [get_nets -of_objects $pin]
  dict set leaves [get_full_name $net] $net
}
set tree {}
dict for {name net} $leaves {
  while {![dict exists $tree $name]} {
    dict set tree $name [dict exists $leaves $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      if {![llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
        error "crosstalk check: clock net $name has neither a driving pin nor an input port"
      }
      break
    }
    set clocked {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} { lappend clocked $input }
    }
    if {[llength $driver] != 1 || [llength $clocked] != 1} {
      error "crosstalk check: clock net $name has [llength $driver] drivers with [llength $clocked] clocked inputs"
    }
    set net [get_nets -of_objects $clocked]
    set name [get_full_name $net]
  }
}
set wire_sum [dict create 1,1 0.0 1,0 0.0 0,1 0.0 0,0 0.0]
set net_sum [dict create 1,1 0 1,0 0 0,1 0 0,0 0]
dict for {net leaf} $tree {
  set wire [wire_of $net]
  if {![llength $wire]} { error "crosstalk check: clock net $net has no routed wire" }
  lassign $wire length rule
  dict set wire_sum $leaf,$rule [expr {[dict get $wire_sum $leaf,$rule] + $length}]
  dict incr net_sum $leaf,$rule
}

# every endpoint and stage, for a closer look
set table [open [file rootname $::env(CROSSTALK_REPORT)]_endpoints.csv w]
puts $table "endpoint,loss,without,with"
foreach entry $losses {
  puts $table [join $entry ,]
}
close $table
set table [open [file rootname $::env(CROSSTALK_REPORT)]_stages.csv w]
puts $table "net,change,without,with,clock,length_um,driver_slew"
foreach entry $changes {
  puts $table [join $entry ,]
}
close $table

puts $report ""
puts $report [format "worst slack without coupling: %.2f ps" $plain_worst]
puts $report [format "worst slack with coupling:    %.2f ps" $coupled_worst]
puts $report [format "endpoints timed: %d, losing slack: %d, losing more than %.1f ps: %d, under %.1f ps with coupling: %d" \
  [llength $losses] $losing $limit(CROSSTALK_LOSS) $counted $limit(CROSSTALK_LIMIT) $failing]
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
puts $report [format "clock arrivals at %d register clock pins: %d moved by coupling, largest move %.3f ps" \
  [llength $clock_pins] $clock_moved $clock_largest]
foreach leaf {1 0} words {{clock leaves} {clock nets above the leaves}} {
  puts $report [format "%s: %d with a non-default rule (%.1f um of wire), %d without (%.1f um)" $words \
    [dict get $net_sum $leaf,1] [dict get $wire_sum $leaf,1] [dict get $net_sum $leaf,0] [dict get $wire_sum $leaf,0]]
}
puts $report ""
puts $report "== ten largest losses of slack (ps): endpoint, loss, without, with"
foreach entry [lrange $losses 0 9] {
  puts $report [format "%s %.2f %.2f %.2f" {*}$entry]
}
puts $report ""
puts $report "== ten largest delay changes (ps) of a net's stage (driver and wire, $later): net, change, without, with"
foreach entry [lrange $changes 0 9] {
  puts $report [format "%s %.2f %.2f %.2f" {*}[lrange $entry 0 3]]
}
puts $report ""
puts $report "== worst path without coupling"
puts $report [string trim $plain_path]
puts $report ""
puts $report "== worst path with coupling"
puts $report [string trim $coupled_path]

if {$coupled_worst < $limit(CROSSTALK_LIMIT)} { lappend faults "slack with coupling under the limit" }
if {!$losing} { lappend faults "no endpoint loses slack with coupling" }
set summary [list \
  [format "worst slack %.2f ps with coupling (%.2f ps without)" $coupled_worst $plain_worst] \
  [format "%d of %d endpoints lose slack, %d more than %.1f ps" $losing [llength $losses] $counted $limit(CROSSTALK_LOSS)]]
finish
