# crosstalk check of a routed layout at one corner: setup (late edges) or hold (early edges),
# without and with the coupling terms of CROSSTALK_MODEL, on what the layout's sign-off run read
set design $::env(DESIGN_NAME)
set check $::env(CROSSTALK_CHECK)
switch $check {
  setup { set side max; set later later; set limit_name CROSSTALK_SETUP_LIMIT; set share_name CROSSTALK_SETUP_SHARE }
  hold { set side min; set later sooner; set limit_name CROSSTALK_HOLD_LIMIT; set share_name CROSSTALK_HOLD_SHARE }
  default { error "crosstalk check: CROSSTALK_CHECK is setup or hold, not $check" }
}
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "crosstalk check: one corner a session, not $corner"
}

set report [open $::env(CROSSTALK_REPORT) w]
puts $report "crosstalk check of $design, $check at corner $corner"
puts $report "layout: $::env(CROSSTALK_DB)"
puts $report "parasitics: $::env(CROSSTALK_SPEF)"
puts $report "constraints: $::env(CROSSTALK_SDC)"
puts $report "sign-off run: $::env(CROSSTALK_SIGNOFF)"

set faults {}
set summary {}

proc finish {} {
  global report faults summary check corner design limits_text
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set line "$verdict: crosstalk $design $check at $corner"
  if {[llength $faults]} { append line " ([join $faults {, }])" }
  foreach part [concat $summary [list "limits: $limits_text"]] { append line ", $part" }
  puts $report ""
  puts $report $line
  close $report
  puts $line
  exit [expr {[llength $faults] ? 1 : 0}]
}

# limits; each value given must equal its line in the check's makefile. The makefile is found from
# this script's own folder, never from a setting, so that a run cannot bring limits of its own.
set limits_file [file normalize [file join [file dirname [file normalize [info script]]] .. .. checks crosstalk.mk]]
set limit_units {
  CROSSTALK_SETUP_LIMIT ps CROSSTALK_HOLD_LIMIT ps CROSSTALK_LOSS ps CROSSTALK_SETUP_SHARE %
  CROSSTALK_HOLD_SHARE % CROSSTALK_UNANNOTATED % CROSSTALK_SIGNOFF_WORST endpoints CROSSTALK_SIGNOFF_MARGIN ps
}
set committed {}
set file [open $limits_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(CROSSTALK_[A-Z_]+)\s*:=\s*(\S+)\s*$} $line -> name value]} {
    dict set committed $name $value
  }
}
close $file
set limits_text {}
dict for {name unit} $limit_units {
  if {![dict exists $committed $name]} {
    error "crosstalk check: no value of $name in $limits_file"
  }
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "crosstalk check: $name is not set to a number"
  }
  set limit($name) $::env($name)
  lappend limits_text "[string map {_ { }} [string tolower [string range $name 10 end]]] $limit($name) $unit"
  if {$limit($name) != [dict get $committed $name]} {
    lappend faults "$name $limit($name) differs from the committed [dict get $committed $name]"
  }
}
set limits_text [join $limits_text ", "]
if {[llength $faults]} finish
set floor $limit($limit_name)

# sign-off's own figures of this mode and corner, and what its run did not read of this layout
if {![file exists $::env(CROSSTALK_FACTS)]} {
  lappend faults "no endpoint slacks of sign-off's run in $::env(CROSSTALK_FACTS)"
  finish
}
set signoff_ends {}
set signoff_clocks {}
set signoff_worst ""
set file [open $::env(CROSSTALK_FACTS)]
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    run { puts $report "sign-off report: [lindex $fields 1] ([lindex $fields 2])" }
    clock { dict set signoff_clocks [lindex $fields 1] [lindex $fields 2] }
    worst { set signoff_worst [lindex $fields 1] }
    endpoint { dict set signoff_ends [lindex $fields 1] [lindex $fields 2] }
    fault { lappend faults [lindex $fields 1] }
    default { error "crosstalk check: line of $::env(CROSSTALK_FACTS) not read: $line" }
  }
}
close $file
if {[llength $faults]} finish
if {$signoff_worst eq "" || ![dict size $signoff_ends]} {
  error "crosstalk check: no endpoint slacks in $::env(CROSSTALK_FACTS)"
}

# libraries of the corner; where sign-off's run keeps its own copy of one, the copy is read
define_corners $corner
set libraries 0
set copies 0
foreach library $::env([string toupper $corner]_LIB_FILES) {
  set copy $::env(CROSSTALK_SIGNOFF)/liberty[regsub {\.gz$} [file normalize $library] {}]
  if {[file exists $copy]} {
    set library $copy
    incr copies
  }
  read_liberty -corner $corner $library
  incr libraries
}
puts $report "libraries: $libraries, $copies of them sign-off's own copies"

read_db $::env(CROSSTALK_DB)
set ::sta_gated_clock_checks_enabled 1
set ::sta_recovery_removal_checks_enabled 1

# sign-off writes the constraints that it read in ns and fF, with no units in the file, so they are
# read in those units and the timer's own are set back afterwards
with_output_to_variable units {report_units}
if {![regexp {time 1(\S+)} $units -> time_unit] || ![regexp {capacitance 1(\S+)} $units -> cap_unit] ||
    ![regexp {resistance 1(\S+)} $units -> res_unit]} {
  error "crosstalk check: no units in: $units"
}
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CROSSTALK_SDC)
set_cmd_units -time $time_unit -capacitance $cap_unit -resistance $res_unit
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
dict for {name period} $signoff_clocks {
  set clock [get_clocks -quiet $name]
  if {![llength $clock] || abs([get_property $clock period] - $period) > 0.001} {
    lappend faults "clock $name is not of sign-off's period, $period ps"
  }
}
if {[llength $faults]} finish

# read after the constraints, because a port load set later does not reach a net reduced before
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

# endpoints as the timer's path search gives them, one path each: register and macro data pins,
# clock-gating checks and outputs
proc kind_of {pin} {
  if {[$pin is_top_level_port]} { return output }
  set inst [$pin instance]
  if {[get_property $inst is_macro]} { return macro }
  foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} { return clock_gate }
  }
  return register
}

proc endpoint_slacks {side} {
  set result {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000] {
    set slack [sta::time_sta_ui [$end slack]]
    if {[number $slack]} { dict set result [get_full_name [$end pin]] $slack }
  }
  return $result
}

proc endpoint_kinds {side} {
  set result {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000] {
    set clock_pin ""
    if {![catch {$end target_clk_path} target] && $target ne "NULL"} {
      catch { set clock_pin [get_full_name [$target pin]] }
    }
    dict set result [get_full_name [$end pin]] [list [kind_of [$end pin]] $clock_pin]
  }
  return $result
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
  global stages clock_pins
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
  dict set result end [endpoint_slacks $side]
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
set kinds [endpoint_kinds $side]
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
set kind_names {register registers clock_gate {clock gates} macro {macro pins} output outputs}
set losses {}
dict for {name value} $plain_ends {
  if {![dict exists $coupled_ends $name]} {
    error "crosstalk check: endpoint $name is timed without coupling only"
  }
  set with [dict get $coupled_ends $name]
  set reference [expr {[dict exists $signoff_ends $name] ? [dict get $signoff_ends $name] : ""}]
  lassign [dict get $kinds $name] kind clock_pin
  lappend losses [list $name [expr {$value - $with}] $value $with $kind $clock_pin $reference]
}
set losses [lsort -real -decreasing -index 1 $losses]

# The router's timer takes an output's reference pin at its early arrival for setup and its late
# one for hold, where sign-off's timer takes the late one for setup and the early one for hold, so
# the outputs time 24 to 50 ps lower here than in sign-off. An output is judged at sign-off's slack
# less its loss to coupling, which keeps sign-off's port reference; the report gives both figures.
proc judged {entry} {
  lassign $entry name loss value with kind clock_pin reference
  if {$kind eq "output" && $reference ne ""} { return [expr {$reference - $loss}] }
  return $with
}
set losing 0
set counted 0
set under {}
foreach entry $losses {
  if {[lindex $entry 1] > 0} { incr losing }
  if {[lindex $entry 1] > $limit(CROSSTALK_LOSS)} { incr counted }
  if {[judged $entry] < $floor} { lappend under $entry }
}
set judged_worst [tcl::mathfunc::min {*}[lmap entry $losses { judged $entry }]]
set share [expr {100.0 * $counted / [llength $losses]}]

# against sign-off: the same endpoints, and no plain slack above sign-off's by more than the margin
set missing [lmap name [dict keys $signoff_ends] { if {[dict exists $plain_ends $name]} continue; set name }]
set extra [lmap name [dict keys $plain_ends] { if {[dict exists $signoff_ends $name]} continue; set name }]
set above {}
set highest ""
set lowest ""
foreach entry $losses {
  lassign $entry name loss value with kind clock_pin reference
  if {$reference eq ""} continue
  set excess [expr {$value - $reference}]
  if {$highest eq "" || $excess > [lindex $highest 1]} { set highest [list $name $excess] }
  if {$lowest eq "" || $excess < [lindex $lowest 1]} { set lowest [list $name $excess] }
  if {$excess > $limit(CROSSTALK_SIGNOFF_MARGIN)} { lappend above $entry }
}
set plain_of [dict create]
foreach entry $losses { dict set plain_of [lindex $entry 0] $entry }
set ranked {}
dict for {name value} $signoff_ends { lappend ranked [list $name $value] }
set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$limit(CROSSTALK_SIGNOFF_WORST) - 1}]]
set signoff_least ""
foreach pair $ranked {
  if {![dict exists $plain_of [lindex $pair 0]]} continue
  set with [judged [dict get $plain_of [lindex $pair 0]]]
  if {$signoff_least eq "" || $with < $signoff_least} { set signoff_least $with }
}

# stages by their change of delay, with the slew of the plain timing
set stage_kinds [dict create]
foreach stage $stages { dict set stage_kinds [lindex $stage 0] [lrange $stage 4 5] }
set changes {}
dict for {name values} [dict get $plain stage] {
  lassign $values in out slew
  lassign [dict get $coupled stage $name] in2 out2
  if {$out eq "" || $out2 eq ""} continue
  set before [expr {$in eq "" ? $out : $out - $in}]
  set after [expr {$in2 eq "" ? $out2 : $out2 - $in2}]
  set change [expr {$side eq "max" ? $after - $before : $before - $after}]
  lappend changes [concat [list $name $change $before $after] [dict get $stage_kinds $name] [list $slew]]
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
puts $table "endpoint,kind,clock_pin,loss,without,with,signoff"
foreach entry $losses {
  lassign $entry name loss value with kind clock_pin reference
  puts $table [join [list $name $kind $clock_pin $loss $value $with $reference] ,]
}
close $table
set table [open [file rootname $::env(CROSSTALK_REPORT)]_stages.csv w]
puts $table "net,change,without,with,clock,length_um,driver_slew"
foreach entry $changes {
  puts $table [join $entry ,]
}
close $table

proc by_kind {entries} {
  global kind_names
  set counts [dict create register 0 clock_gate 0 macro 0 output 0]
  foreach entry $entries { dict incr counts [lindex $entry 4] }
  join [lmap {kind words} $kind_names { string cat $words " " [dict get $counts $kind] }] ", "
}

puts $report ""
puts $report [format "worst slack without coupling: %.2f ps" $plain_worst]
puts $report [format "worst slack with coupling:    %.2f ps, as judged %.2f ps (outputs at sign-off's slack less their loss)" $coupled_worst $judged_worst]
puts $report [format "worst slack of sign-off:      %.2f ps" $signoff_worst]
puts $report "endpoints timed: [llength $losses] ([by_kind $losses]), sign-off's: [dict size $signoff_ends]"
puts $report [format "endpoints losing slack: %d, losing more than %.1f ps: %d (%.1f%%), under %.1f ps with coupling: %d (%s)" \
  $losing $limit(CROSSTALK_LOSS) $counted $share $floor [llength $under] [by_kind $under]]
if {$highest ne ""} {
  puts $report [format "slack without coupling less sign-off's: most %+.2f ps (%s), least %+.2f ps (%s)" \
    [lindex $highest 1] [lindex $highest 0] [lindex $lowest 1] [lindex $lowest 0]]
}
# the least judged figure of the outputs
set rebased ""
foreach entry $losses {
  lassign $entry name loss value with kind clock_pin reference
  if {$kind ne "output" || $reference eq ""} continue
  set estimate [expr {$reference - $loss}]
  if {$rebased eq "" || $estimate < [lindex $rebased 1]} { set rebased [list $name $estimate] }
}
if {$rebased ne ""} {
  puts $report [format "outputs at sign-off's slack less their loss: least %.2f ps (%s)" [lindex $rebased 1] [lindex $rebased 0]]
}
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
puts $report "== sign-off's [llength $ranked] worst $check endpoints (ps): endpoint, kind, sign-off, without, with, loss"
foreach pair $ranked {
  lassign $pair name reference
  if {[dict exists $plain_of $name]} {
    lassign [dict get $plain_of $name] name loss value with kind
    puts $report [format "%s %s %.2f %.2f %.2f %.2f" $name $kind $reference $value $with $loss]
  } else {
    puts $report [format "%s not timed %.2f" $name $reference]
  }
}
puts $report ""
puts $report "== ten largest losses of slack (ps): endpoint, loss, without, with"
foreach entry [lrange $losses 0 9] {
  puts $report [format "%s %.2f %.2f %.2f" {*}[lrange $entry 0 3]]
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

if {[llength $missing]} {
  lappend faults "[llength $missing] of sign-off's [dict size $signoff_ends] endpoints not timed"
}
if {[llength $extra]} {
  lappend faults "[llength $extra] endpoints timed that sign-off does not time"
}
if {[llength $above]} {
  lappend faults [format "%d endpoints more than %s ps above sign-off's slack without coupling (most %+.2f ps, %s)" \
    [llength $above] $limit(CROSSTALK_SIGNOFF_MARGIN) [lindex $highest 1] [lindex $highest 0]]
}
if {[llength $under]} {
  lappend faults "[llength $under] of [llength $losses] endpoints under $floor ps with coupling ([by_kind $under])"
}
if {$share < $limit($share_name)} {
  lappend faults [format "%d of %d endpoints (%.1f%%) lose more than %s ps with coupling, under the committed %s%%" \
    $counted [llength $losses] $share $limit(CROSSTALK_LOSS) $limit($share_name)]
}
set summary [list \
  [format "worst slack %.2f ps with coupling (%.2f ps without, sign-off %.2f ps, %.2f ps with coupling in the router's own port reference)" $judged_worst $plain_worst $signoff_worst $coupled_worst] \
  [format "%d of %d endpoints lose more than %s ps (%.1f%%)" $counted [llength $losses] $limit(CROSSTALK_LOSS) $share] \
  [format "sign-off's %d worst at least %.2f ps with coupling" [llength $ranked] $signoff_least]]
finish
