# repair after global routing: setup with the coupling terms, then hold on the tables. The
# holding registers' long nets lose up to 130 ps to neighbours, which the routed round alone
# could only make up by sizing in place.
# the repair after global routing takes the delay cells for hold as the clock-tree stage does
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/hold_cells.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/grt_repair.tcl
export GRT_COUPLED_SETUP_MARGIN = 30

# detailed routing, also in the repair round
export DETAILED_ROUTE_END_ITERATION = 64
