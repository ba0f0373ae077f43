source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ESTIMATE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plain wire delays, without the on-chip variation of the constraints
set_timing_derate -net_delay -early 1.0
set_timing_derate -net_delay -late 1.0

source [file join [file dirname [info script]] bus_figures.tcl]

# named source of a net, back through repeaters
proc origin_of { net } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return port:[$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return none
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return tile:[[$driver getMTerm] getName]
    }
    if { ![bus_is_repeater $inst] || [bus_input_net $inst] == "NULL" } {
      return [string map {\\ ""} [$inst getName]]
    }
    set net [bus_input_net $inst]
  }
  return none
}

proc class_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] == "fakeram7_64x256"
         && [[$iterm getMTerm] getName] != "clk" } {
      return sram
    }
  }
  set origin [origin_of $net]
  if { [string match u_input.write_* $origin] } {
    return write_bus
  }
  if { [regexp {^(tile:part_data|u_sum\.data_in)} $origin] } {
    return partial
  }
  return ""
}

proc half_perimeter { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }
}

# sample: the longest signal nets of each class
set per_class [expr { [info exists ::env(ESTIMATE_SAMPLE)] ? $::env(ESTIMATE_SAMPLE) : 12 }]
set classes {write_bus partial sram}
foreach class $classes {
  set found($class) {}
}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set class [class_of $net]
  if { $class != "" } {
    lappend found($class) [list [half_perimeter $net] [$net getName]]
  }
}
set sample {}
foreach class $classes {
  foreach entry [lrange [lsort -integer -decreasing -index 0 $found($class)] 0 [expr { $per_class - 1 }]] {
    lassign $entry length name
    set net [$block findNet $name]
    set routed [expr { [$net getWire] == "NULL" ? 0 : [[$net getWire] getLength] }]
    lappend sample [list $name $class [expr { $length / double($dbu) }] [expr { $routed / double($dbu) }]]
  }
}

proc arrival { object edge } {
  set value [get_property $object arrival_max_$edge]
  expr { [string is double -strict $value] && abs($value) < 1e20 ? $value : "" }
}

# wire delay from the driver to the latest load, and the load on the driver
proc measure { name } {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { $driver == "" } {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  set delay ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach edge {rise fall} {
      set start [arrival $driver $edge]
      set end [arrival $load $edge]
      if { $start != "" && $end != "" && ($delay == "" || $end - $start > $delay) } {
        set delay [expr { $end - $start }]
      }
    }
  }
  with_output_to_variable text { report_net -digits 4 $net }
  set load ""
  if { [regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high] } {
    set load [expr { $high != "" ? $high : $low }]
  }
  list $delay $load
}

set sources {placement global_routing extraction}
foreach source $sources {
  switch $source {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction { read_spef $::env(ESTIMATE_SPEF) }
  }
  foreach entry $sample {
    set result($source,[lindex $entry 0]) [measure [lindex $entry 0]]
  }
}

proc ratio { value reference } {
  expr { $value == "" || $reference == "" || $reference <= 0 ? "" : $value / $reference }
}

proc median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    return ""
  }
  expr { $count % 2 ? [lindex $values [expr { $count / 2 }]]
         : ([lindex $values [expr { $count / 2 - 1 }]] + [lindex $values [expr { $count / 2 }]]) / 2.0 }
}

proc cell { value format } {
  expr { $value == "" ? "-" : [format $format $value] }
}

set report [open $::env(REPORT) w]
puts $report "layout: $::env(ESTIMATE_DATABASE)"
puts $report "extraction: $::env(ESTIMATE_SPEF)"
puts $report "wire values: $::env(LAYER_PARASITICS_FILE)"
puts $report "corner: [get_name [lindex [get_scenes] 0]], net derates at 1"
puts $report "delay: driver pin to the latest load (ps); load: total capacitance on the driver (fF)"
puts $report "P placement estimate, G global-route estimate, X extracted\n"
puts $report [format "%-34s %-9s %6s %7s | %7s %7s %7s | %7s %7s %7s" net class hpwl routed "P ps" "G ps" "X ps" "P fF" "G fF" "X fF"]
foreach entry $sample {
  lassign $entry name class length routed
  set row [format "%-34s %-9s %6.0f %7.0f |" $name $class $length $routed]
  foreach index {0 1} {
    foreach source $sources {
      append row " [format %7s [cell [lindex $result($source,$name) $index] %.1f]]"
    }
    if { $index == 0 } {
      append row " |"
    }
  }
  puts $report $row
  foreach source {placement global_routing} {
    foreach index {0 1} {
      set value [ratio [lindex $result($source,$name) $index] [lindex $result(extraction,$name) $index]]
      if { $value != "" } {
        lappend ratios($class,$source,$index) $value
        lappend ratios(all,$source,$index) $value
      }
    }
  }
}

puts $report "\n== median of estimate over extraction\n"
puts $report [format "%-9s %7s %7s %7s %7s" class "P delay" "G delay" "P load" "G load"]
foreach class [concat $classes all] {
  set row [format "%-9s" $class]
  foreach index {0 1} {
    foreach source {placement global_routing} {
      set values [expr { [info exists ratios($class,$source,$index)] ? $ratios($class,$source,$index) : {} }]
      append row " [format %7s [cell [median $values] %.2f]]"
    }
  }
  puts $report $row
}
close $report
puts "estimates against extraction for [llength $sample] nets in $::env(REPORT)"
