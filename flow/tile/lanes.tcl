# lane bands: equal runs of rows from the bottom of the core, lane 0 first

proc lane_indices {} {
  set pattern [format {^%s\\?\[(\d+)\\?\][./]} $::env(LANE_INSTANCE)]
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> lane]} {
      dict set lanes $lane 1
    }
  }
  return [lsort -integer [dict keys $lanes]]
}

proc lane_band {lane lanes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
  set band_rows [expr {$rows / $lanes}]
  set y0 [expr {[$core yMin] + $lane * $band_rows * $row_height}]
  list [$core xMin] $y0 [$core xMax] [expr {$y0 + $band_rows * $row_height}]
}
