export DESIGN_NAME = grebe_bf
export DESIGN_NICKNAME = grebe_bf
export PLATFORM = asap7

# inputs, set by top.mk
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan
include $(FLOORPLAN_DATA)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DATA)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# routing
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export TNS_END_PERCENT = 100
