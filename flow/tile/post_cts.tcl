# port budgets count from the mean clock arrival, so the constraints are read again once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/clock_ndr.tcl
estimate_parasitics -placement

source $::env(FLOW_COMMON)/hold_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
