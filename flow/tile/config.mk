export DESIGN_NAME = grebe_tile
export DESIGN_NICKNAME = grebe_tile
export PLATFORM = asap7

# inputs from the project build
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_SDC)
include $(TILE_AREA_MK)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export FLOW_COMMON = $(TILE_FLOW_DIR)/../common
export MAX_ROUTING_LAYER = M6
export WEST_PIN_LAYER = M4
export SOUTH_PIN_LAYER = M5
export SOUTH_PIN_ORDER = ring_in_* seq_* tile_id rst_n clk scan_en scan_in scan_out part_* ring_out_*

# lane bands
export LANE_INSTANCE = g_lane
export READ_DATA_PORTS = rd_data_*
export REGISTER_MASTERS = SDF* DFF*
export LANE_REGION_TYPE = EXCLUSIVE
export LANE_FENCE_DENSITY = 0.5

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 1500

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/first_place.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export OR_SEED = 1

# clock tree, repair, routing and fill
include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
