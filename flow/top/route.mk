# global and detailed routing; M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the repair after global routing takes the delay cells for hold as the clock-tree stage does
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# final report: the platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl

# the repair after global routing is the flow's own (flow/common/grt_repair.tcl), with setup
# judged under the coupling terms; the margin covers what the routes add over their estimate
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/../common/grt_repair.tcl
export GRT_COUPLED_SETUP_MARGIN = 50
