source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set lanes [lane_indices]
set lane_count [llength $lanes]

proc is_register {inst} {
  foreach pattern $::env(REGISTER_MASTERS) {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# register stage counted from the read-data ports along the data flow
set stage {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match $::env(READ_DATA_PORTS) [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
for {set depth 1} {[llength $frontier] && $depth <= 16} {incr depth} {
  set seen {}
  set reached {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set key [$inst getName]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] ni {CLK SE SI} && ![dict exists $stage $key]} {
          dict set stage $key $depth
          lappend reached $inst
        }
        continue
      }
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
  foreach inst $reached {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}

# lane registers by name, each with its stage
set pattern [format {^%s\\?\[(\d+)\\?\][./]} $::env(LANE_INSTANCE)]
set members {}
set deepest 0
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName] -> lane] || ![is_register $inst]} continue
  set depth [expr {[dict exists $stage [$inst getName]] ? [dict get $stage [$inst getName]] : 0}]
  set deepest [expr {max($deepest, $depth)}]
  dict lappend members $lane [list $depth $inst]
}
if {$deepest == 0} {
  utl::error FLW 931 "no lane register is reached from $::env(READ_DATA_PORTS)"
}

# one fence for each lane and stage, in columns from west to east along the data flow.
# The placer keeps every other cell out of a fence, so each is sized to its registers
# and the gaps between columns are left to the logic between the stages.
# Registers off the read path (valid bits, copies) join the last column.
set core [$block getCoreArea]
set column_pitch [expr {double([$core xMax] - [$core xMin]) / $deepest}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fenced 0
foreach lane $lanes {
  lassign [lane_band $lane $lane_count] x0 y0 x1 y1
  for {set depth 1} {$depth <= $deepest} {incr depth} {
    set group_members [lmap entry [dict get $members $lane] {
      lassign $entry member_depth inst
      expr {$member_depth == $depth || ($member_depth == 0 && $depth == $deepest) ? $inst : [continue]}
    }]
    if {![llength $group_members]} continue
    set area 0.0
    set widest 0
    foreach inst $group_members {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      set widest [expr {max($widest, [$master getWidth])}]
    }
    # at least two flops side by side, since repair sizes them up later
    set sites [expr {int(ceil($area / ($y1 - $y0) / $::env(LANE_FENCE_DENSITY) / $site_width))}]
    set width [expr {max($sites * $site_width, 2 * $widest)}]
    if {$depth == 1} {
      set left $x0
    } else {
      set center [expr {$x0 + ($depth - 0.5) * $column_pitch}]
      set left [expr {$x0 + int(($center - $width / 2.0 - $x0) / $site_width) * $site_width}]
      set left [expr {min($left, $x1 - $width)}]
    }
    set name "lane${lane}_stage${depth}"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::env(LANE_REGION_TYPE)
    odb::dbBox_create $region $left $y0 [expr {$left + $width}] $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $group_members {
      $group addInst $inst
      incr fenced
    }
  }
}
utl::info FLW 932 "fenced $fenced lane registers into $lane_count bands of $deepest stage columns"
