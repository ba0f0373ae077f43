# repeaters and wire of the write bus and the partial buses, for the place and stage reports
proc bus_is_repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# synthesis names are _N_ or hierarchical, and hold buffers are counted apart
proc bus_is_added { inst } {
  set name [$inst getName]
  expr { ![regexp {^(_\d+_$|u_|hold)} $name] }
}

proc bus_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc bus_class { net } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return [expr { [string match part_* [[$driver getMTerm] getName]] ? "partial" : "" }]
    }
    if { ![bus_is_repeater $inst] || [bus_input_net $inst] == "NULL" } {
      set name [string map {\\ ""} [$inst getName]]
      if { [string match u_input.write_* $name] } {
        return write_bus
      }
      if { [regexp {^u_sum\.(data|valid)_in} $name] } {
        return partial
      }
      return ""
    }
    set net [bus_input_net $inst]
  }
  return ""
}

proc bus_net_length { net dbu } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  set half 0
  if { [llength $xs] > 1 } {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
  }
  set guided 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr guided [expr { max([$box dx], [$box dy]) }]
  }
  list [expr { $half / double($dbu) }] [expr { $guided / double($dbu) }]
}

# one line for each bus: nets, added repeaters, half perimeter and guide length in mm
proc bus_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach class {write_bus partial} {
    set nets($class) 0
    set repeaters($class) 0
    set strong($class) 0
    set half($class) 0.0
    set guided($class) 0.0
  }
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set class [bus_class $net]
    if { $class == "" } {
      continue
    }
    incr nets($class)
    lassign [bus_net_length $net $dbu] net_half net_guided
    set half($class) [expr { $half($class) + $net_half }]
    set guided($class) [expr { $guided($class) + $net_guided }]
    set inst [[$net getFirstOutput] getInst]
    if { [bus_is_repeater $inst] && [bus_is_added $inst] } {
      incr repeaters($class)
      if { [regexp {^(BUFx([4-9]|1[0-9]|24)|INVx([3-9]|1[0-9])|CKINVDC)} [[$inst getMaster] getName]] } {
        incr strong($class)
      }
    }
  }
  set lines {}
  foreach class {write_bus partial} {
    lappend lines [format "%-9s %6d nets, %5d repeaters (%5d BUFx4/INVx3 and up), %7.1f mm half perimeter, %7.1f mm guides" \
      $class $nets($class) $repeaters($class) $strong($class) [expr { $half($class) / 1000 }] [expr { $guided($class) / 1000 }]]
  }
  return $lines
}
