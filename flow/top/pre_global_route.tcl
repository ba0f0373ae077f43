source $::env(FLOW_COMMON)/hold_cells.tcl
source $::env(TOP_FLOW)/scan_out_ndr.tcl
set ::rerouted_nets {}
space_scan_outputs [ord::get_db_block]
