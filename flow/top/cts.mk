# clock tree
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_NDR = CTS_NDR_0
# every level above the leaves at double spacing, as in the tile
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
	-max_sink_slew 70 -apply_ndr full
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM clock pins, and tile clock pins off the mean, are hung on the register tree after it is built
export SRAM_CLOCK_LEAD = 110
export TILE_CLOCK_TOLERANCE = 15
export CLOCK_TAP_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TAP_ERROR = 20

# timing repair at both corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
