# clock arrivals at the top's registers, the SRAM and tile clock pins and the port registers
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc arrivals_of { pins corner } {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if { $arrival != "" } {
      lappend values $arrival
    }
  }
  return $values
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

proc register_clock_pin { pin } {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if { [regexp {^u_tile\d+$} $name] || [regexp {u_macro$} $name] } {
    return ""
  }
  get_pins -quiet -of_objects $inst -filter "is_register_clock"
}

proc port_register_pins {} {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    if { [get_name $port] in {clk scan_en} } {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set clock_pin [register_clock_pin $pin]
      if { $clock_pin != "" } {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set clock_pin [register_clock_pin $pin]
      if { $clock_pin != "" } {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $found
}

proc report_arrivals { title file mode } {
  set report [open $file $mode]
  puts $report "== $title"
  set registers {}
  set pockets {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [regexp {^u_tile\d+/} $name] || [regexp {u_macro/} $name] } {
      continue
    }
    lappend registers $pin
    if { [regexp {^u_port(\d+)\W} $name -> tile] } {
      dict lappend pockets $tile $pin
    }
  }
  set ports [port_register_pins]
  set insertion $::env(TILE_INSERTION)
  foreach scene [get_scenes] {
    set corner [get_name $scene]
    set all [arrivals_of $registers $corner]
    set mean [mean $all]
    puts $report [format "%s: %d registers, mean %.1f ps, from %.1f to %.1f ps" $corner [llength $all] $mean \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]

    # SRAM clock pins against the memory-port registers that drive them
    foreach tile [lsort -integer [dict keys $pockets]] {
      set port_mean [mean [arrivals_of [dict get $pockets $tile] $corner]]
      foreach word {even odd} {
        set pin [get_pins -quiet u_port${tile}.u_sram_${word}.u_macro/clk]
        if { $pin == "" } {
          set pin [get_pins -quiet u_port${tile}/u_sram_${word}/u_macro/clk]
        }
        set arrival [clock_arrival $pin $corner]
        puts $report [format "  SRAM %d %-4s clock %7.1f ps, memory-port registers %7.1f ps, lead %5.1f ps" \
          $tile $word $arrival $port_mean [expr { $port_mean - $arrival }]]
      }
    }

    # tile clock pins: the pin's arrival and the tile's own insertion against the top's mean
    set inside [dict get $insertion $corner]
    for { set tile 0 } { $tile < 8 } { incr tile } {
      set arrival [clock_arrival [get_pins u_tile${tile}/clk] $corner]
      puts $report [format "  u_tile%d clock pin %7.1f ps, + insertion %.1f = %7.1f ps, against the mean %+6.1f ps" \
        $tile $arrival $inside [expr { $arrival + $inside }] [expr { $arrival + $inside - $mean }]]
    }

    # port registers against the mean
    set port_arrivals [arrivals_of $ports $corner]
    set spread {}
    foreach value $port_arrivals {
      lappend spread [expr { abs($value - $mean) }]
    }
    puts $report [format "  %d port registers, from %+.1f to %+.1f ps of the mean, at most %.1f ps away" \
      [llength $port_arrivals] [expr { [tcl::mathfunc::min {*}$port_arrivals] - $mean }] \
      [expr { [tcl::mathfunc::max {*}$port_arrivals] - $mean }] [tcl::mathfunc::max {*}$spread]]
  }

  # clock pin slew, worst over the corners loaded
  set worst 0
  foreach pin $registers {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  puts $report [format "worst register clock pin slew %.1f ps" $worst]
  close $report
}
