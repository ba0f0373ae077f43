# the port delays count from the ideal clock edge until the tree is built, and the tree builder
# would move the port registers to suit them; they are read again after it
unset_input_delay -clock [get_clocks clk] [delete_from_list [all_inputs] [get_ports clk]]
unset_output_delay -clock [get_clocks clk] [all_outputs]

# the SRAM clock pins leave the tree, which would put them on a macro tree of their own far
# ahead of their registers; post_cts.tcl hangs them on the register tree at an early tap
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_64x256" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set ::sram_clock_net [[$iterm getNet] getName]
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "SRAM clock pins taken off $::sram_clock_net: [llength $::sram_clock_pins]"

# the pocket and write-bus regions have served global placement; kept, they would also fence
# out the tree's leaf buffers and the hold buffers that the pockets need
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
