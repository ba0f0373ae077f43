# The scan outputs of the upper tiles run the die's height from the tiles' north pins to the
# ports on the south edge, and lose most to coupling of all the top's paths. Their nets, from the
# port back through its repeaters to the tile pin, are routed at the clock nets' double spacing;
# the repair rounds call this again for the repeaters they add.
proc space_scan_outputs { block } {
  set rule [$block findNonDefaultRule $::env(CLOCK_NDR)]
  if { $rule == "NULL" } {
    utl::error FLW 831 "no non-default rule $::env(CLOCK_NDR) for the scan outputs"
  }
  set spaced 0
  foreach bterm [$block getBTerms] {
    if { ![string match $::env(SCAN_OUT_PORT)* [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    while { $net != "NULL" } {
      if { [$net getNonDefaultRule] != $rule } {
        $net setNonDefaultRule $rule
        lappend ::rerouted_nets [$net getName]
      }
      incr spaced
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if { [$inst isBlock] || $input == "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        break
      }
      set net [$input getNet]
    }
  }
  puts "scan-output nets at $::env(CLOCK_NDR): $spaced"
}
