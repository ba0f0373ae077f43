read_db $::env(DATABASE)
set block [ord::get_db_block]

# one flop's supply pin opened and one cell taken off its place
set flop ""
set cell ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$flop eq "" && [string match SDF* $master]} {
    set flop $inst
  } elseif {$cell eq "" && [string match BUF* $master]} {
    set cell $inst
  }
}
[$flop findITerm VDD] disconnect
$cell setPlacementStatus NONE
puts "opened [$flop getName]/VDD, unplaced [$cell getName]"
write_db $::env(BROKEN_DB)
