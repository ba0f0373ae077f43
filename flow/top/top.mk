TOP_BUILD := $(BUILD)/grebe_bf
TOP_FLOOR := $(TOP_BUILD)/floorplan
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/grebe_bf/base
TOP_PICTURE := doc/pictures/grebe_bf_placed.png
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# tile views: the tile's own abstract once it exists, else the stand-in
TILE_ABSTRACT := $(BUILD)/grebe_tile/abstract
TILE_LEF := $(firstword $(wildcard $(TILE_ABSTRACT)/grebe_tile.lef) $(TOP_BUILD)/standin/grebe_tile.lef)
TILE_LIB := $(firstword $(wildcard $(TILE_ABSTRACT)/grebe_tile_slow.lib $(TILE_ABSTRACT)/grebe_tile.lib) \
	$(TOP_BUILD)/standin/grebe_tile_slow.lib)

TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TOP_SDC ?= constraints/grebe_bf.func.sdc

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	NUM_CORES=3 \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
	TOP_FLOW=$(CURDIR)/flow/top \
	FLOORPLAN_DATA=$(abspath $(TOP_FLOOR)) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	TILE_LEF=$(abspath $(TILE_LEF)) \
	TILE_LIB=$(abspath $(TILE_LIB))

TOP_FLOW_FILES := $(addprefix flow/top/,config.mk macros.tcl pdn.tcl floorplan.py pins.py)

.PHONY: top-floorplan top-place

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_BUILD)/place/grebe_bf.def $(TOP_PICTURE)

# stand-in views of the tile
$(TOP_BUILD)/standin/%: flow/top/standin.py
	$(PYTHON) flow/top/standin.py $(TOP_BUILD)/standin

$(eval $(call stamp_rule,top-floorplan,$(TOP_FLOW_FILES) $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB)))
$(call stamp,top-floorplan): $(TILE_LEF) $(TILE_LIB)

$(TOP_RESULTS)/2_floorplan.odb: $(call stamp,top-floorplan)
	@test -f $(TOP_NETLIST) || { echo "no netlist of grebe_bf at $(TOP_NETLIST)"; exit 1; }
	rm -rf $(TOP_WORK) $(TOP_FLOOR)
	$(PYTHON) flow/top/floorplan.py --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF) --out $(TOP_FLOOR)
	$(PYTHON) flow/top/pins.py --floorplan $(TOP_FLOOR)/macro_places.tcl --out $(TOP_FLOOR)/pins.tcl \
		--table $(TOP_FLOOR)/pins.rst
	$(TOP_ORFS) floorplan

# timing repair after detailed placement, so that the slack read here is not set by
# gates left at their synthesis sizes
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) place place_repair_timing

$(TOP_BUILD)/place/grebe_bf.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/top/report.tcl flow/top/check_floorplan.py
	@mkdir -p $(@D)
	PLACED_DB=$< PLACED_DEF=$@ REPORT=$(TOP_BUILD)/place/report.txt PATHS=$(TOP_BUILD)/place/paths.txt CONGESTION=$(TOP_BUILD)/place/congestion.rpt \
		LIB_FILES="$$($(TOP_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
		SDC=$(TOP_RESULTS)/3_place.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR_EXE) -threads 3 -no_init -exit flow/top/report.tcl
	$(PYTHON) flow/top/check_floorplan.py $@ --tile-size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\).*/\1 \2/p' $(TILE_LEF)) \
		--sram-size 33.25 46.8 || { rm -f $@; exit 1; }
	cat $(TOP_BUILD)/place/report.txt

$(TOP_PICTURE): $(TOP_BUILD)/place/grebe_bf.def flow/top/picture.tcl
	@mkdir -p $(@D)
	PLACED_DEF=$< PICTURE=$@ LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(SRAM_LEF) $(TILE_LEF)" \
		QT_QPA_PLATFORM=offscreen openroad -threads 3 -no_init -exit flow/top/picture.tcl
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; rm -f $@; exit 1; }
