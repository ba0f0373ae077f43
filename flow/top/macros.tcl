source $::env(FLOORPLAN_DATA)/macro_places.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instances { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# tiles and SRAM pairs
foreach place $macro_places {
  lassign $place kind tile word x y orient
  if { $kind == "tile" } {
    set found [find_instances grebe_tile "(^|\\W)u_tile${tile}$"]
  } else {
    set found [find_instances fakeram7_64x256 "u_port${tile}\\W+u_sram_${word}\\W+u_macro$"]
  }
  if { [llength $found] != 1 } {
    utl::error FLW 801 "expected one $kind for tile $tile $word, found [llength $found]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# memory-port registers stay in the pockets beside their pair
foreach tile {0 1 2 3 4 5 6 7} {
  set srams [find_instances fakeram7_64x256 "u_port${tile}\\W"]
  set tile_box [[lindex [find_instances grebe_tile "(^|\\W)u_tile${tile}$"] 0] getBBox]
  set x0 [$tile_box xMax]
  set x1 [$tile_box xMin]
  foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
  }
  set region [odb::dbRegion_create $block pocket_${tile}]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$tile_box yMin] $x1 [$tile_box yMax]
  set group [odb::dbGroup_create $region pocket_${tile}]
  set members {}
  foreach inst [$block getInsts] {
    if { [regexp "^u_port${tile}\\W" [$inst getName]] && ![[$inst getMaster] isBlock] } {
      $group addInst $inst
      lappend members $inst
    }
  }

  # unnamed glue between the port registers and the SRAMs, such as the inverters
  # behind QN outputs, would otherwise be pulled into the spine across the tile
  set glue 0
  foreach inst [concat $members $srams] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 3 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { [$neighbour getGroup] == "NULL" && ![[$neighbour getMaster] isBlock] } {
          $group addInst $neighbour
          incr glue
        }
      }
    }
  }
  puts "pocket_${tile}: [llength $members] port cells, $glue glue cells"
}

# the write bus leaves the input stage at the mouth of the north strip, so that the copies
# for the outer pairs run along that strip and down their columns, and not along the row channel
lassign $spine spine_x0 spine_x1
lassign $north_strip north_y0 north_y1
set region [odb::dbRegion_create $block write_bus]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($spine_x0 * $dbu) }] [expr { round(($north_y0 - 43.2) * $dbu) }] \
  [expr { round($spine_x1 * $dbu) }] [expr { round($north_y1 * $dbu) }]
set group [odb::dbGroup_create $region write_bus]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_input\W+write_} [$inst getName]] && [$inst getGroup] == "NULL" } {
    $group addInst $inst
    incr members
  }
}
puts "write_bus: $members cells"

# the plain channels between the tiles of a pair get no rows
proc remove_rows { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr { round($x0 * $dbu) }]
  set x1 [expr { round($x1 * $dbu) }]
  set y0 [expr { round($y0 * $dbu) }]
  set y1 [expr { round($y1 * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr { ($x0 - $row_x0) / $step }]
    if { $west > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west $step
    }
    set east_x [expr { $row_x1 - (($row_x1 - $x1) / $step) * $step }]
    set east [expr { ($row_x1 - $east_x) / $step }]
    if { $east > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step
    }
  }
}

foreach west {0 2 4 6} {
  set west_box [[lindex [find_instances grebe_tile "(^|\\W)u_tile${west}$"] 0] getBBox]
  set east_box [[lindex [find_instances grebe_tile "(^|\\W)u_tile[expr { $west + 1 }]$"] 0] getBBox]
  remove_rows [expr { [$west_box xMax] / double($dbu) }] [expr { [$west_box yMin] / double($dbu) }] \
    [expr { [$east_box xMin] / double($dbu) }] [expr { [$west_box yMax] / double($dbu) }]
}
