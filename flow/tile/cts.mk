# clock tree
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/wire_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_NDR = CTS_NDR_0
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl

# timing repair
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 8
