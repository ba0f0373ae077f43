TOP_BUILD := $(BUILD)/grebe_bf
TOP_CORES ?= 6
TOP_FLOOR := $(TOP_BUILD)/floorplan
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/grebe_bf/base
TOP_PICTURE := doc/pictures/grebe_bf_placed.png
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# tile views, built by the tile's flow when missing; the top reads them as corrected to bound
# both timers (flow/handoff.mk)
TILE_VIEWS := $(BUILD)/grebe_tile/views
TILE_LEF := $(TILE_VIEWS)/grebe_tile.lef
TILE_LIB := $(TILE_VIEWS)/arcs/grebe_tile_slow.lib
TILE_FAST_LIB := $(TILE_VIEWS)/arcs/grebe_tile_fast.lib
TILE_TYPICAL_LIB := $(TILE_VIEWS)/arcs/grebe_tile_typical.lib
TILE_GDS := $(BUILD)/grebe_tile/final/grebe_tile.gds

TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
TOP_SDC := constraints/grebe_bf.func.sdc
CELL_LEFS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	NUM_CORES=$(TOP_CORES) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
	PNR_HOOK=$(PNR_HOOK) \
	TOP_FLOW=$(CURDIR)/flow/top \
	FLOORPLAN_DATA=$(abspath $(TOP_FLOOR)) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	TILE_LEF=$(abspath $(TILE_LEF)) \
	TILE_LIB=$(abspath $(TILE_LIB)) \
	TILE_FAST_LIB=$(abspath $(TILE_FAST_LIB)) \
	TILE_GDS=$(abspath $(TILE_GDS))

TOP_FLOW_FILES := $(addprefix flow/top/,config.mk macros.tcl pdn.tcl floorplan.py pins.py post_floorplan.tcl) \
	flow/common/scan_swap.tcl $(PNR_HOOK)

.PHONY: top-floorplan top-place

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_BUILD)/place/grebe_bf.def $(TOP_PICTURE)

$(eval $(call stamp_rule,top-floorplan,$(TOP_FLOW_FILES) $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB)))
$(call stamp,top-floorplan): $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB)

$(TOP_RESULTS)/2_floorplan.odb: $(call stamp,top-floorplan)
	rm -rf $(TOP_WORK) $(TOP_FLOOR)
	$(PYTHON) flow/top/floorplan.py --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF) --netlist $(TOP_NETLIST) \
		$(addprefix --cell-lef ,$(CELL_LEFS)) --out $(TOP_FLOOR)
	$(PYTHON) flow/top/pins.py --floorplan $(TOP_FLOOR)/macro_places.tcl --out $(TOP_FLOOR)/pins.tcl \
		--table $(TOP_FLOOR)/pins.rst
	$(TOP_ORFS) floorplan

# timing repair after detailed placement, so that the slack read here is not set by
# gates left at their synthesis sizes
$(eval $(call stamp_rule,top-place,flow/top/first_place.tcl flow/top/scan_stitch.tcl flow/top/scan_enable.tcl \
	flow/top/wire_rc.tcl))

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,top-place)
	$(TOP_ORFS) place place_repair_timing

$(eval $(call stamp_rule,top-place-report,flow/top/report.tcl flow/top/bus_figures.tcl flow/top/check_floorplan.py \
	flow/top/picture.tcl))

$(TOP_BUILD)/place/grebe_bf.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(call stamp,top-place-report)
	@mkdir -p $(@D)
	PLACED_DB=$< PLACED_DEF=$@ REPORT=$(TOP_BUILD)/place/report.txt PATHS=$(TOP_BUILD)/place/paths.txt CONGESTION=$(TOP_BUILD)/place/congestion.rpt \
		LIB_FILES="$$($(TOP_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
		SDC=$(TOP_RESULTS)/3_place.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		LAYER_PARASITICS_FILE=$(CURDIR)/flow/top/wire_rc.tcl PNR_HOOK=$(PNR_HOOK) \
		RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(PNR_EXE) -threads $(TOP_CORES) -no_init -exit flow/top/report.tcl
	$(PYTHON) flow/top/check_floorplan.py $@ --tile-size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\).*/\1 \2/p' $(TILE_LEF)) \
		--sram-size 33.25 46.8 || { rm -f $@; exit 1; }
	cat $(TOP_BUILD)/place/report.txt

$(TOP_PICTURE): $(TOP_BUILD)/place/grebe_bf.def $(call stamp,top-place-report)
	@mkdir -p $(@D)
	PLACED_DEF=$< PICTURE=$@ LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(SRAM_LEF) $(TILE_LEF)" \
		QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/top/picture.tcl
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; rm -f $@; exit 1; }

# later stages: each saves its database under build/grebe_bf/STAGE and reports on it
TILE_INSERTION = $(foreach corner,slow fast typical,$(corner) \
	$(shell sed -n 's/.*mean clock arrival at the registers \([0-9.]*\) ps.*/\1/p' $(TILE_VIEWS)/grebe_tile_$(corner).rpt))

# from the clock tree on, hold repair may take the kit's delay cells (HB1xp67 to HB4xp67, RVT). The
# platform bars them with every other *xp* cell, so the others are barred here by name.
TOP_XP_CELLS := $(filter-out HB% FILLER%,$(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_R$$/\1/p' \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef))
# The scan flops (SDFH) may be resized: the weakest drive their long nets at slews that the
# coupling terms slow by up to 150 ps.
TOP_STAGE_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(TOP_XP_CELLS)) HB*_ASAP7_75t_L HB*_ASAP7_75t_SL SDFL* ICG*
TOP_STAGE_ORFS = $(TOP_ORFS) TILE_INSERTION="$(TILE_INSERTION)" \
	TILE_TYPICAL_LIB=$(abspath $(TILE_TYPICAL_LIB)) \
	DONT_USE_CELLS='$(TOP_STAGE_DONT_USE)' PNR_HOLD_HOOK=$(PNR_HOLD_HOOK)

$(eval $(call stamp_rule,top-cts,flow/top/top.mk flow/top/cts.mk flow/top/wire_rc.tcl flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/common/clock_ndr.tcl \
	flow/top/arrivals.tcl flow/top/scan_order.tcl flow/top/bus_figures.tcl $(PNR_HOLD_HOOK)))
$(eval $(call stamp_rule,top-route,flow/top/route.mk flow/top/pre_global_route.tcl flow/top/scan_out_ndr.tcl flow/common/hold_cells.tcl flow/common/grt_repair.tcl \
	tools/crosstalk_model.tcl))
$(eval $(call stamp_rule,top-eco,flow/top/eco.tcl flow/top/eco_coupled.tcl flow/top/clock_eco.tcl flow/top/eco_procs.tcl flow/top/scan_out_ndr.tcl flow/top/eco.mk \
	tools/crosstalk_model.tcl))
$(eval $(call stamp_rule,top-report,flow/top/stage_report.tcl flow/top/bus_figures.tcl flow/common/stage_parasitics.tcl \
	flow/top/arrivals.tcl))

.PHONY: top-cts top-grt top-route top-eco top-final

# the tree balances to the tile's insertion delay at every corner, read from its views' reports
$(TOP_BUILD)/cts/grebe_bf.odb: $(TOP_BUILD)/place/grebe_bf.def $(call stamp,top-cts) \
		$(foreach corner,slow fast typical,$(TILE_VIEWS)/grebe_tile_$(corner).lib)
	@for corner in slow fast typical; do test -s $(TILE_VIEWS)/grebe_tile_$$corner.rpt \
		|| { echo "the tile's $$corner timing view has no report"; exit 1; }; done
	@mkdir -p $(@D)
	CTS_REPORT=$(abspath $(@D)/arrivals.rpt) $(TOP_STAGE_ORFS) do-cts > $(@D)/cts.log 2>&1 \
		|| { tail -20 $(@D)/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.odb $@
	cp $(TOP_RESULTS)/4_cts.sdc $(@D)/grebe_bf.sdc
	@cat $(@D)/arrivals.rpt

$(TOP_BUILD)/grt/grebe_bf.odb: $(TOP_BUILD)/cts/grebe_bf.odb $(call stamp,top-route)
	@mkdir -p $(@D)
	$(TOP_STAGE_ORFS) do-grt > $(@D)/grt.log 2>&1 || { tail -20 $(@D)/grt.log; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_RESULTS)/5_1_grt.sdc $(@D)/grebe_bf.sdc

# detailed routing and fill cells
$(TOP_BUILD)/route/grebe_bf.odb: $(TOP_BUILD)/grt/grebe_bf.odb
	@mkdir -p $(@D)
	$(TOP_STAGE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/grebe_bf.sdc
	cp $(TOP_WORK)/reports/asap7/grebe_bf/base/5_route_drc.rpt $(@D)/router_drc.rpt

# stage reports: slack at three corners, clock arrivals, area and Vt shares
$(TOP_BUILD)/%/stage.rpt: $(TOP_BUILD)/%/grebe_bf.odb $(call stamp,top-report)
	STAGE_DATABASE=$(abspath $<) STAGE_PARASITICS=$(if $(filter cts,$*),placement,$(if $(filter grt,$*),global_routing,extraction)) \
		REPORT=$(abspath $@) $(TOP_STAGE_ORFS) CORNERS='slow typical fast' \
		TYPICAL_LIB_FILES="$$($(TOP_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
		$(abspath $(TILE_TYPICAL_LIB)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" \
		run RUN_SCRIPT=$(CURDIR)/flow/top/stage_report.tcl > $(@D)/stage_report.log 2>&1 \
		|| { tail -20 $(@D)/stage_report.log; exit 1; }
	@sed -n '/^== summary/,$$p' $@

top-cts: $(TOP_BUILD)/cts/stage.rpt
top-grt: $(TOP_BUILD)/grt/stage.rpt
top-route: $(TOP_BUILD)/route/stage.rpt

# one repair round on the routed and extracted database at both corners, then one with the
# coupling terms in a session of each corner (hold at FF first, then setup and hold at SS), then
# repeaters on clock pins over the slew margin
$(TOP_BUILD)/eco/grebe_bf.odb: $(TOP_BUILD)/route/grebe_bf.odb $(call stamp,top-eco)
	@mkdir -p $(@D)
	@rm -f $@
	ROUTED_DATABASE=$(abspath $<) ECO_DATABASE=$(abspath $(@D)/plain.odb) REPORT=$(abspath $(@D)/plain.rpt) \
		$(TOP_STAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl > $(@D)/plain.log 2>&1 \
		|| { tail -20 $(@D)/plain.log; exit 1; }
	ROUTED_DATABASE=$(abspath $(@D)/plain.odb) ECO_DATABASE=$(abspath $(@D)/fast.odb) REPORT=$(abspath $(@D)/fast.rpt) \
		$(TOP_STAGE_ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/top/eco_coupled.tcl > $(@D)/fast.log 2>&1 \
		|| { tail -20 $(@D)/fast.log; exit 1; }
	ROUTED_DATABASE=$(abspath $(@D)/fast.odb) ECO_DATABASE=$(abspath $(@D)/slow.odb) REPORT=$(abspath $(@D)/slow.rpt) \
		$(TOP_STAGE_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/top/eco_coupled.tcl > $(@D)/slow.log 2>&1 \
		|| { tail -20 $(@D)/slow.log; exit 1; }
	ROUTED_DATABASE=$(abspath $(@D)/slow.odb) ECO_DATABASE=$(abspath $@) REPORT=$(abspath $(@D)/clock.rpt) \
		$(TOP_STAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_eco.tcl > $(@D)/clock.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/clock.log; exit 1; }
	cat $(@D)/plain.rpt $(@D)/fast.rpt $(@D)/slow.rpt $(@D)/clock.rpt > $(@D)/eco.rpt
	cp $(TOP_BUILD)/route/grebe_bf.sdc $(@D)/grebe_bf.sdc
	@cat $(@D)/eco.rpt

top-eco: $(TOP_BUILD)/eco/stage.rpt

# final files from the repaired database, in a flow variant of their own
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/grebe_bf/final
TOP_ROUTED_PICTURE := doc/pictures/grebe_bf_routed.png

$(TOP_BUILD)/final/grebe_bf.def: $(TOP_BUILD)/eco/grebe_bf.odb
	@mkdir -p $(@D) $(TOP_FINAL_RESULTS)
	cp $< $(TOP_FINAL_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/eco/grebe_bf.sdc $(TOP_FINAL_RESULTS)/5_route.sdc
	$(TOP_STAGE_ORFS) FLOW_VARIANT=final do-finish do-gds > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	cp $(TOP_FINAL_RESULTS)/6_final.odb $(@D)/grebe_bf.odb
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(@D)/grebe_bf.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(@D)/grebe_bf.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(@D)/grebe_bf.spef
	cp $(TOP_FINAL_RESULTS)/6_final.def $@

$(TOP_ROUTED_PICTURE): $(TOP_BUILD)/final/grebe_bf.def $(call stamp,top-place-report)
	PLACED_DEF=$< PICTURE=$@ ROUTED=1 PICTURE_WIDTH=600 LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)" \
		QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/final/picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; rm -f $@; exit 1; }

top-final: $(TOP_BUILD)/final/grebe_bf.def $(TOP_ROUTED_PICTURE)

# the flow's wire estimates against the extracted wires of a final layout, on a sample of long nets
ESTIMATE_DATABASE ?= $(TOP_BUILD)/final/grebe_bf.odb
ESTIMATE_SPEF ?= $(TOP_BUILD)/final/grebe_bf.spef
.PHONY: top-estimates

top-estimates:
	@test -f $(ESTIMATE_DATABASE) || { echo "FAIL no final database at $(ESTIMATE_DATABASE)"; exit 1; }
	@mkdir -p $(TOP_BUILD)/estimates
	ESTIMATE_DATABASE=$(abspath $(ESTIMATE_DATABASE)) ESTIMATE_SPEF=$(abspath $(ESTIMATE_SPEF)) \
		REPORT=$(abspath $(TOP_BUILD)/estimates/estimates.rpt) $(TOP_STAGE_ORFS) CORNERS=slow \
		run RUN_SCRIPT=$(CURDIR)/flow/top/estimate_check.tcl > $(TOP_BUILD)/estimates/estimates.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/estimates/estimates.log; exit 1; }
	@sed -n '/== median/,$$p' $(TOP_BUILD)/estimates/estimates.rpt
