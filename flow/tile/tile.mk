.PHONY: tile-floorplan tile-place tile-bitslice

OPENROAD ?= openroad
TILE_BUILD := $(BUILD)/grebe_tile
TILE_CORES := 6
TILE_FLOW_DIR := $(abspath flow/tile)
TILE_COMMON_DIR := $(abspath flow/common)
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7

# netlist and SDC: the project's own where they are made, else a trial netlist and a minimal SDC
TILE_NETLIST ?= $(if $(wildcard tools/synth.mk),$(TILE_BUILD)/synth/synth.v,$(TILE_BUILD)/trial/synth.v)
TILE_SDC ?= $(firstword $(wildcard constraints/grebe_tile.func.sdc) $(TILE_BUILD)/fallback/grebe_tile.sdc)

TILE_ORFS_HOME := $(abspath $(TILE_BUILD)/orfs)
TILE_RESULTS := $(TILE_ORFS_HOME)/results/asap7/grebe_tile/base
TILE_AREA_MK := $(abspath $(TILE_BUILD)/floorplan/area.mk)
TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(TILE_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# the platform sets DONT_USE_CELLS itself, so the flop without a scan twin is kept out here
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_FLOW_DIR)/config.mk WORK_HOME=$(TILE_ORFS_HOME) \
	TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
	TILE_AREA_MK=$(TILE_AREA_MK) TILE_FLOW_DIR=$(TILE_FLOW_DIR) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(TILE_CORES) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*'

$(eval $(call stamp_rule,tile-netlist,$(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.py))
$(call stamp,tile-netlist): $(TILE_NETLIST) $(TILE_SDC)
$(eval $(call stamp_rule,tile-floorplan,flow/tile/config.mk flow/tile/lanes.tcl flow/tile/pins.tcl \
	flow/tile/regions.tcl flow/tile/post_floorplan.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl flow/common/abstract.tcl))
$(eval $(call stamp_rule,tile-place,flow/tile/first_place.tcl flow/common/scan_stitch.tcl \
	flow/tile/outputs.tcl flow/common/picture.tcl))
$(eval $(call stamp_rule,tile-bitslice,flow/common/bitslice_report.tcl))

define TILE_FALLBACK_SDC
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk [all_outputs]
set_load 2 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
endef
export TILE_FALLBACK_SDC

$(TILE_BUILD)/fallback/grebe_tile.sdc:
	@mkdir -p $(@D)
	printf '%s\n' "$$TILE_FALLBACK_SDC" > $@

# floorplan: die from the netlist, pins, lane regions, scan flops and the grid
$(TILE_AREA_MK): $(call stamp,tile-netlist)
	@mkdir -p $(@D)
	$(PYTHON) flow/tile/floorplan.py --netlist $(TILE_NETLIST) $(addprefix --lef ,$(TILE_LEFS)) \
		--output $@ | tee $(TILE_BUILD)/floorplan/area.txt

$(TILE_BUILD)/floorplan/grebe_tile.odb: $(TILE_AREA_MK) $(call stamp,tile-netlist) $(call stamp,tile-floorplan) $(TILE_SDC)
	rm -rf $(TILE_ORFS_HOME)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $@
	@mkdir -p $(TILE_BUILD)/abstract
	STAGE_DATABASE=2_floorplan.odb ABSTRACT_LEF=$(abspath $(TILE_BUILD)/abstract/grebe_tile.lef) \
		$(TILE_ORFS) run RUN_SCRIPT=$(TILE_COMMON_DIR)/abstract.tcl > $(TILE_BUILD)/floorplan/abstract.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/floorplan/abstract.log; exit 1; }

tile-floorplan: $(TILE_BUILD)/floorplan/grebe_tile.odb

# placement: first placement and stitch, timing-driven placement, repair, detailed placement
$(TILE_BUILD)/place/grebe_tile.def: $(TILE_BUILD)/floorplan/grebe_tile.odb $(call stamp,tile-place)
	@mkdir -p $(@D)
	$(TILE_ORFS) do-place
	PLACED_DEF=$(abspath $@) ABSTRACT_LEF=$(abspath $(TILE_BUILD)/abstract/grebe_tile.lef) \
		REPORT=$(abspath $(TILE_BUILD)/place/placed.rpt) COMMON_DIR=$(TILE_COMMON_DIR) \
		$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW_DIR)/outputs.tcl > $(TILE_BUILD)/place/outputs.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/place/outputs.log; exit 1; }
	LEF_FILES="$(TILE_LEFS)" DEF_FILE=$@ PICTURE=doc/pictures/grebe_tile_placed.png PICTURE_WIDTH=260 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash $(TILE_COMMON_DIR)/picture.tcl > $(TILE_BUILD)/place/picture.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/place/picture.log; exit 1; }

tile-place: $(TILE_BUILD)/place/grebe_tile.def

tile-bitslice: $(TILE_BUILD)/place/grebe_tile.def $(call stamp,tile-bitslice)
	LEF_FILES="$(TILE_LEFS)" DEF_FILE=$< LANE_INSTANCE=g_lane REGISTER_MASTERS="SDF* DFF*" \
		READ_DATA_BUSES="rd_data_even rd_data_odd" REPORT=$(TILE_BUILD)/place/bitslice.rpt \
		$(OPENROAD) -exit -no_init -no_splash $(TILE_COMMON_DIR)/bitslice_report.tcl > $(TILE_BUILD)/place/bitslice.log 2>&1; \
		status=$$?; tail -4 $(TILE_BUILD)/place/bitslice.log; exit $$status
