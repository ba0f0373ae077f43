foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# one mode's constraints as written, drivers included, on the view alone
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the transition each input is driven with (ps) and the load outside each output's pin (fF)
set out [open $::env(OUT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set values {}
  switch $direction {
    input {
      foreach key {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [format %.3f [get_property $port $key]]
      }
    }
    output {
      foreach min_max {max min} {
        set load [expr {[sta::port_ext_pin_cap $port $min_max] + [sta::port_ext_wire_cap $port $min_max]}]
        lappend values [format %.4f [expr {$load * 1e15}]]
      }
    }
    default {
      puts "FAIL: port $name is $direction"
      exit 1
    }
  }
  puts $out "$direction $name [lsort -real -unique $values]"
  incr count
}
puts $out "end $count"
close $out
