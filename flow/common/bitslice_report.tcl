foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each lane's band: the extent of its regions
set bands {}
foreach region [$block getRegions] {
  if {![regexp {^lane(\d+)_} [$region getName] -> lane]} continue
  foreach box [$region getBoundaries] {
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $bands $lane]} {
      lassign [dict get $bands $lane] x0 y0 x1 y1
      set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set bands $lane $extent
  }
}

proc is_register {inst} {
  foreach pattern $::env(REGISTER_MASTERS) {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

set pattern [format {^%s\\?\[(\d+)\\?\][./]} $::env(LANE_INSTANCE)]
set report [open $::env(REPORT) w]
puts $report [format "%-58s %4s %-16s %9s %9s %19s  %s" register lane region x_um y_um band_um result]
set checked 0
set outside 0
set counts {}
set named [lmap inst [$block getInsts] {list [$inst getName] $inst}]
foreach entry [lsort -dictionary -index 0 $named] {
  set inst [lindex $entry 1]
  if {![regexp $pattern [$inst getName] -> lane] || ![is_register $inst]} continue
  incr checked
  dict incr counts $lane
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "-" : [$group getName]}]
  if {![dict exists $bands $lane]} {
    set band "none"
    set result OUTSIDE
  } else {
    lassign [dict get $bands $lane] x0 y0 x1 y1
    set band [format "%.3f-%.3f" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    set result [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [$inst isPlaced] ? "inside" : "OUTSIDE"}]
  }
  if {$result eq "OUTSIDE"} { incr outside }
  puts $report [format "%-58s %4d %-16s %9.3f %9.3f %19s  %s" [$inst getName] $lane $region \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $band $result]
}

# read-data pins beside their lane's band
puts $report [format "\n%-58s %4s %9s %19s  %s" pin lane y_um band_um result]
set pins 0
set pins_outside 0
foreach bus $::env(READ_DATA_BUSES) {
  set width [llength [lmap bterm [$block getBTerms] {expr {[string match "$bus\\\[*" [$bterm getName]] ? 1 : [continue]}}]]
  set lane_bits [expr {[dict size $bands] ? $width / [dict size $bands] : 0}]
  for {set bit 0} {$bit < $width} {incr bit} {
    set lane [expr {$bit / $lane_bits}]
    set bterm [$block findBTerm "$bus\[$bit\]"]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [dict get $bands $lane] - y0 - y1
    set result [expr {$y >= $y0 && $y <= $y1 ? "beside" : "OUTSIDE"}]
    if {$result eq "OUTSIDE"} { incr pins_outside }
    incr pins
    puts $report [format "%-58s %4d %9.3f %19s  %s" [$bterm getName] $lane [expr {double($y) / $dbu}] \
      [format "%.3f-%.3f" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]] $result]
  }
}

set summary "lane registers: $checked in [dict size $counts] lanes, [dict size $bands] bands, $outside outside their band;\
 read-data pins: $pins, $pins_outside outside their band"
puts $report "\n$summary"
close $report
puts $summary
if {$checked == 0 || [dict size $bands] == 0 || $pins == 0 || $outside + $pins_outside > 0} {
  puts "FAIL: lane registers or read-data pins outside their bands, or none found"
  exit 1
}
puts "PASS: every lane register lies in its band, and every read-data pin beside it"
