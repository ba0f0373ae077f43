# Both final levels linked flat at the top, with the top's parasitics and each tile copy's
# under its own path, timed from the built tree.
# Inputs (environment): LIB_FILES, TILE_NETLIST, TOP_NETLIST, TOP_SPEF, TILE_SPEF,
# TILE_INSTANCES, SDC.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design grebe_bf
read_spef $::env(TOP_SPEF)
foreach instance $::env(TILE_INSTANCES) {
  read_spef -path $instance $::env(TILE_SPEF)
}
# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
