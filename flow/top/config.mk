export DESIGN_NAME = grebe_bf
export DESIGN_NICKNAME = grebe_bf
export PLATFORM = asap7

# inputs, set by top.mk
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_GDS = $(TILE_GDS)
export ASAP7_USE_VT = LVT RVT SLVT

# the tiles are tapped with the RVT cell, and one tap master for both levels lets the well
# check of the merged layout find the tiles' taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
include $(FLOORPLAN_DATA)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DATA)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export FLOW_COMMON = $(TOP_FLOW)/../common

# scan: flops swapped after the floorplan, segments stitched after the first placement
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 32
export SCAN_TILE_INSTANCE = u_tile
export SCAN_TILE_CHAINS = 4
export SCAN_TILE_LENGTH = 1111
export SCAN_MAX_LENGTH = 1500
export SCAN_ENABLE_LEAF_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_LEAF_FANOUT = 32
export SCAN_ENABLE_LEAF_SPAN = 40
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 8

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/first_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/scan_enable.tcl
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
export OR_SEED = 1

# clock tree, repair, routing and the final report
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/eco.mk
