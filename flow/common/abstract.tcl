# abstract view for the level above: pins, size and a full obstruction on every routing layer.
# The obstruction is drawn over the core only, so the edge pins stay open; the database is not saved.
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(STAGE_DATABASE) [file rootname $::env(STAGE_DATABASE)].sdc
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
