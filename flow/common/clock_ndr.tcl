# every clock net at the tree builder's double spacing, leaves and hung buffers included; the
# builder itself stops above the leaves
set clock_rule [[ord::get_db_block] findNonDefaultRule $::env(CLOCK_NDR)]
if { $clock_rule == "NULL" } {
  utl::error FLW 830 "no non-default rule $::env(CLOCK_NDR) for the clock nets"
}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" } {
    $net setNonDefaultRule $clock_rule
    incr clock_nets
  }
}
puts "clock nets at $::env(CLOCK_NDR): $clock_nets"
