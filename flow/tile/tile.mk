.PHONY: tile-floorplan tile-gpl tile-place tile-bitslice tile-cts tile-grt tile-route tile-eco tile-final tile-views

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

# the platform sets DONT_USE_CELLS itself, so the flop without a scan twin is kept out here.
# The scan flops (SDFH) may be resized: the holding registers drive their long nets at slews
# that the coupling terms slow by up to 130 ps.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_FLOW_DIR)/config.mk WORK_HOME=$(TILE_ORFS_HOME) \
	TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
	TILE_AREA_MK=$(TILE_AREA_MK) TILE_FLOW_DIR=$(TILE_FLOW_DIR) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(TILE_CORES) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

# from the clock tree on, hold repair may take the kit's delay cells (HB1xp67 to HB4xp67, RVT), as
# at the top: one delay cell stands in for a chain of buffers on the read data's hold paths
TILE_XP_CELLS := $(filter-out HB% FILLER%,$(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_R$$/\1/p' \
	$(TILE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef))
TILE_STAGE_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(TILE_XP_CELLS)) HB*_ASAP7_75t_L HB*_ASAP7_75t_SL \
	SDFL* ICG* DFFHQx4* DFFLQx4*
TILE_STAGE_ORFS = $(TILE_ORFS) DONT_USE_CELLS='$(TILE_STAGE_DONT_USE)' PNR_HOLD_HOOK=$(PNR_HOLD_HOOK)

$(eval $(call stamp_rule,tile-netlist,$(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.py))
$(call stamp,tile-netlist): $(TILE_NETLIST) $(TILE_SDC)
$(eval $(call stamp_rule,tile-floorplan,flow/tile/config.mk flow/tile/tile.mk flow/tile/lanes.tcl flow/tile/pins.tcl \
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

$(TILE_BUILD)/floorplan/grebe_tile.odb: $(TILE_AREA_MK) $(call stamp,tile-netlist) $(call stamp,tile-floorplan)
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

# global placement alone, for a quick check of a floorplan or netlist change
tile-gpl: $(TILE_BUILD)/floorplan/grebe_tile.odb
	@mkdir -p $(TILE_BUILD)/gpl
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(TILE_BUILD)/gpl/gpl.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/gpl/gpl.log; exit 1; }
	grep -h 'GPL-0[0-9]*.*[Oo]verflow\|worst slack\|tns' $(TILE_BUILD)/gpl/gpl.log | tail -6

# later stages: each saves its database under build/grebe_tile/STAGE and reports on it
TILE_STAGE_REPORT = $(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW_DIR)/stage_report.tcl \
	TILE_SDC=$(abspath $(TILE_SDC)) COMMON_DIR=$(TILE_COMMON_DIR) CORNERS='slow typical fast'

$(eval $(call stamp_rule,tile-cts,flow/tile/cts.mk flow/tile/wire_rc.tcl flow/tile/pre_cts.tcl flow/tile/post_cts.tcl \
	flow/common/clock_ndr.tcl $(PNR_HOLD_HOOK)))
$(eval $(call stamp_rule,tile-route,flow/tile/route.mk flow/common/hold_cells.tcl flow/common/grt_repair.tcl tools/crosstalk_model.tcl))
include flow/tile/eco.mk
$(eval $(call stamp_rule,tile-eco,flow/tile/eco.tcl flow/tile/eco.mk flow/tile/router_markers.tcl flow/common/hold_cells.tcl \
	flow/common/threshold_recovery.tcl tools/crosstalk_model.tcl))
$(eval $(call stamp_rule,tile-report,flow/tile/stage_report.tcl flow/common/stage_parasitics.tcl))

$(TILE_BUILD)/cts/grebe_tile.odb: $(TILE_BUILD)/place/grebe_tile.def $(call stamp,tile-cts)
	@mkdir -p $(@D)
	$(TILE_STAGE_ORFS) do-cts > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	cp $(TILE_RESULTS)/4_cts.odb $@
	cp $(TILE_RESULTS)/4_cts.sdc $(@D)/grebe_tile.sdc

$(TILE_BUILD)/grt/grebe_tile.odb: $(TILE_BUILD)/cts/grebe_tile.odb $(call stamp,tile-route)
	@mkdir -p $(@D)
	$(TILE_STAGE_ORFS) do-grt > $(@D)/grt.log 2>&1 || { tail -20 $(@D)/grt.log; exit 1; }
	cp $(TILE_RESULTS)/5_1_grt.odb $@
	cp $(TILE_RESULTS)/5_1_grt.sdc $(@D)/grebe_tile.sdc

# detailed routing and fill cells
$(TILE_BUILD)/route/grebe_tile.odb: $(TILE_BUILD)/grt/grebe_tile.odb
	@mkdir -p $(@D)
	$(TILE_STAGE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	cp $(TILE_RESULTS)/5_route.odb $@
	cp $(TILE_RESULTS)/5_route.sdc $(@D)/grebe_tile.sdc
	cp $(TILE_ORFS_HOME)/reports/asap7/grebe_tile/base/5_route_drc.rpt $(@D)/router_drc.rpt

# stage reports: slack at each corner, clock tree, port registers and area
$(TILE_BUILD)/%/stage.rpt: $(TILE_BUILD)/%/grebe_tile.odb $(call stamp,tile-report)
	STAGE_DATABASE=$(abspath $<) STAGE_PARASITICS=$(if $(filter cts,$*),placement,$(if $(filter grt,$*),global_routing,extraction)) \
		REPORT=$(abspath $@) $(TILE_STAGE_REPORT) > $(@D)/stage_report.log 2>&1 \
		|| { tail -20 $(@D)/stage_report.log; exit 1; }
	@sed -n '/^== summary/,$$p' $@

tile-cts: $(TILE_BUILD)/cts/stage.rpt
tile-grt: $(TILE_BUILD)/grt/stage.rpt
tile-route: $(TILE_BUILD)/route/stage.rpt

# one repair round on the routed and extracted database
$(TILE_BUILD)/eco/grebe_tile.odb: $(TILE_BUILD)/route/grebe_tile.odb $(call stamp,tile-eco)
	@mkdir -p $(@D)
	ROUTED_DATABASE=$(abspath $<) ECO_DATABASE=$(abspath $@) REPORT=$(abspath $(@D)/eco.rpt) \
		$(TILE_STAGE_ORFS) run RUN_SCRIPT=$(TILE_FLOW_DIR)/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/eco.log; exit 1; }
	ECO_DATABASE=$(abspath $@) RECOVERY_SDC=$(abspath $(TILE_SDC)) RECOVERY_SPEF=$(abspath $(@D)/grebe_tile_recovery.spef) \
		REPORT=$(abspath $(@D)/eco.rpt) $(TILE_STAGE_ORFS) run RUN_SCRIPT=$(TILE_COMMON_DIR)/threshold_recovery.tcl \
		> $(@D)/recovery.log 2>&1 || { rm -f $@; tail -20 $(@D)/recovery.log; exit 1; }
	cp $(TILE_BUILD)/route/grebe_tile.sdc $(@D)/grebe_tile.sdc
	@cat $(@D)/eco.rpt

tile-eco: $(TILE_BUILD)/eco/stage.rpt

# final files from the repaired database, in a flow variant of their own
TILE_FINAL_RESULTS := $(TILE_ORFS_HOME)/results/asap7/grebe_tile/final
TILE_FINAL_ORFS = $(TILE_ORFS) FLOW_VARIANT=final

$(TILE_BUILD)/final/grebe_tile.def: $(TILE_BUILD)/eco/grebe_tile.odb
	@mkdir -p $(@D) $(TILE_FINAL_RESULTS)
	cp $< $(TILE_FINAL_RESULTS)/5_route.odb
	cp $(TILE_BUILD)/eco/grebe_tile.sdc $(TILE_FINAL_RESULTS)/5_route.sdc
	$(TILE_FINAL_ORFS) do-finish do-gds > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	cp $(TILE_FINAL_RESULTS)/6_final.odb $(@D)/grebe_tile.odb
	cp $(TILE_FINAL_RESULTS)/6_final.gds $(@D)/grebe_tile.gds
	cp $(TILE_FINAL_RESULTS)/6_final.v $(@D)/final.v
	cp $(TILE_FINAL_RESULTS)/6_final.def $@
	LEF_FILES="$(TILE_LEFS)" DEF_FILE=$@ PICTURE=doc/pictures/grebe_tile_routed.png PICTURE_WIDTH=230 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash $(TILE_COMMON_DIR)/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -20 $(@D)/picture.log; exit 1; }

tile-final: $(TILE_BUILD)/final/grebe_tile.def

# views for the top: abstract, and timing one corner a session from constraints without the
# port drivers, which the model would otherwise count into every arc
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow fast typical

$(eval $(call stamp_rule,tile-views,$(TILE_SDC) flow/tile/views.tcl flow/common/view_session.tcl $(TILE_COMMON_DIR)/abstract.tcl))

$(TILE_VIEWS)/grebe_tile.sdc: $(call stamp,tile-views)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TILE_SDC) > $@

$(TILE_VIEWS)/grebe_tile_%.lib: $(TILE_BUILD)/final/grebe_tile.def $(TILE_VIEWS)/grebe_tile.sdc $(call stamp,tile-views)
	FINAL_DATABASE=$(TILE_FINAL_RESULTS)/6_final.odb VIEW_SDC=$(abspath $(TILE_VIEWS)/grebe_tile.sdc) VIEW_LIB=$(abspath $@) \
		$(TILE_FINAL_ORFS) CORNERS=$* run RUN_SCRIPT=$(TILE_FLOW_DIR)/views.tcl > $(TILE_VIEWS)/$*.log 2>&1 \
		|| { tail -20 $(TILE_VIEWS)/$*.log; exit 1; }
	@head -1 $(TILE_VIEWS)/grebe_tile_$*.rpt

$(TILE_VIEWS)/grebe_tile.lef: $(TILE_BUILD)/final/grebe_tile.def $(call stamp,tile-views)
	@mkdir -p $(@D)
	STAGE_DATABASE=6_final.odb ABSTRACT_LEF=$(abspath $@) \
		$(TILE_FINAL_ORFS) run RUN_SCRIPT=$(TILE_COMMON_DIR)/abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(TILE_VIEWS)/abstract.log; exit 1; }

tile-views: $(TILE_VIEWS)/grebe_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/grebe_tile_$(corner).lib)
