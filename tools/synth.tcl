# top, output folder, threads, libraries, sources
lassign $argv top out threads libraries
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# slow corner, sram last
foreach library $libraries {
  read_liberty $library
}

# flops come from the first flavour, and DFFHQx4 has no scan twin, so every flop is a DFFHQN
set_dont_use {DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# the tile is hardened apart and placed into the top
if {$top eq "grebe_tile"} {
  read_rtl -top $top {*}$sources
} else {
  read_rtl -top $top -blackbox grebe_tile {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# port budgets count from the mean clock arrival at the registers, and without a latency
# the estimate would take the depth of the clock tree off every output path
set_clock_latency 0 [get_clocks clk]

# clock gates of the rtl, enabled or not
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_worst_slack -max -digits 1 > $out/slack.rpt
report_worst_slack -min -digits 1 >> $out/slack.rpt
report_checks -path_count 10 -digits 1 > $out/paths.rpt
write_netlist $out/synth.v

# cell summary
set total 0
foreach kind {logic buffers ties flops slvt} { set count($kind) 0 }
set cell_area 0.0
set report [open $out/cells.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> number area cell flavour]} continue
  incr total $number
  set cell_area [expr {$cell_area + $area}]
  if {$flavour eq "SL"} { incr count(slvt) $number }
  if {[string match DFF* $cell]} { incr count(flops) $number }
  if {[regexp {^(BUF|HB)} $cell]} {
    incr count(buffers) $number
  } elseif {[string match TIE* $cell]} {
    incr count(ties) $number
  } else {
    incr count(logic) $number
  }
}
close $report
set summary [open $out/summary.rpt w]
puts $summary [format "%-34s %d" "cells" $total]
puts $summary [format "%-34s %d" "logic cells, no buffers or ties" $count(logic)]
puts $summary [format "%-34s %d" "buffers" $count(buffers)]
puts $summary [format "%-34s %d" "ties" $count(ties)]
puts $summary [format "%-34s %d" "flops" $count(flops)]
puts $summary [format "%-34s %.1f" "cell area um2" $cell_area]
puts $summary [format "%-34s %.1f" "slvt share of cells %" [expr {$total ? 100.0 * $count(slvt) / $total : 0}]]
puts $summary [format "%-34s %.1f" "worst setup slack ps, ideal clock" [worst_slack -max]]
close $summary
