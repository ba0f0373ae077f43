.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-flow-gate equiv-placed scan-shift fourstate flat-timing

CHECK_BUILD := $(BUILD)/checks
CHECK_THREADS := 3
LEVEL ?= tile

# placed tile: the database after global placement, its def and netlist; inputs made by
# the flow are never prerequisites here, so a check cannot start a layout run
CHECK_TILE_DB ?= $(BUILD)/grebe_tile/orfs/results/asap7/grebe_tile/base/3_3_place_gp.odb
CHECK_PLACED_DEF := $(CHECK_BUILD)/tile/placed.def
CHECK_PLACED_NETLIST := $(CHECK_BUILD)/tile/placed.v
CHECK_TILE_DEF ?= $(CHECK_PLACED_DEF)
CHECK_TILE_NETLIST ?= $(CHECK_PLACED_NETLIST)
CHECK_TILE_SDC ?= constraints/grebe_tile.func.sdc
CHECK_TILE_SYNTH ?= $(BUILD)/grebe_tile/synth/synth.v
CHECK_TOP_DEF ?= $(BUILD)/grebe_bf/place/grebe_bf.def
CHECK_TOP_TILE_DEF ?= $(BUILD)/grebe_tile/final/grebe_tile.def
CHECK_TOP_SYNTH ?= $(BUILD)/grebe_bf/synth/synth.v
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

check-floorplan-tile:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=tile

check-floorplan-top:
	@$(MAKE) --no-print-directory check-floorplan LEVEL=top

# floorplan and scan targets of a placed level
ifeq ($(LEVEL),top)
check-floorplan:
	@test -f $(CHECK_TOP_DEF) || { echo "check-floorplan: FAIL, no placed def of grebe_bf at $(CHECK_TOP_DEF)"; exit 1; }
	$(PYTHON) checks/floorplan.py --level top --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--lef $(TILE_LEF) --tile-def $(CHECK_TOP_TILE_DEF) --netlist $(CHECK_TOP_SYNTH) --config flow/top/config.mk
else
check-floorplan: $(filter $(CHECK_PLACED_DEF),$(CHECK_TILE_DEF))
	@test -f $(CHECK_TILE_DEF) || { echo "check-floorplan: FAIL, no placed def of grebe_tile at $(CHECK_TILE_DEF)"; exit 1; }
	$(PYTHON) checks/floorplan.py --level tile --def $(CHECK_TILE_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--netlist $(CHECK_TILE_SYNTH) --config flow/tile/config.mk
endif

# scan shift through every chain of a level's netlist, with the kit's cell models
SCAN_DIR = $(CHECK_BUILD)/scan_$(LEVEL)
SCAN_NETLIST ?= $(if $(filter top,$(LEVEL)),$(call final_netlist,$(BUILD)/grebe_bf/final,grebe_bf),$(CHECK_TILE_NETLIST))
SCAN_TOP = $(if $(filter top,$(LEVEL)),grebe_bf,grebe_tile)
SCAN_SUBNETLISTS ?= $(if $(filter top,$(LEVEL)),$(call final_netlist,$(BUILD)/grebe_tile/final,grebe_tile))
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1

scan-shift: $(filter $(CHECK_PLACED_NETLIST),$(SCAN_NETLIST)) checks/scan_shift.py checks/scan_cells.sv
	@rm -rf $(SCAN_DIR)/obj
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) $(addprefix --netlist ,$(SCAN_SUBNETLISTS)) \
		--top $(SCAN_TOP) --cells $(SCAN_CELL_MODELS) $(if $(filter top,$(LEVEL)),--model $(SRAM_MODEL)) \
		--out $(SCAN_DIR) --seed $(SCAN_SEED)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(CHECK_THREADS) \
		--x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj -o scan_shift \
		-f $(SCAN_DIR)/files.f > $(SCAN_DIR)/build.log 2>&1 || { tail -n 20 $(SCAN_DIR)/build.log; exit 1; }
	@$(SCAN_DIR)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/run.log 2>&1; \
		status=$$?; grep -h '^SCAN' $(SCAN_DIR)/run.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/run.log; then \
			tail -n 5 $(SCAN_DIR)/run.log; echo "scan-shift: FAIL, exit $$status"; exit 1; fi; \
		echo "scan-shift: PASS"

# four-state run of the slice rtl, harness and kit cell models
FOURSTATE_FILES = $(TOP_RTL) $(SRAM_MODEL) tb/kit_cells.sv checks/fourstate_tb.sv
fourstate: $(FOURSTATE_FILES)

# flat timing of both final levels; a level's netlist and parasitics go by its own name or the flow's
final_netlist = $(firstword $(wildcard $(1)/$(2).v $(1)/final.v) $(1)/$(2).v)
final_spef = $(firstword $(wildcard $(1)/$(2).$(3).spef $(1)/$(2).spef $(1)/final.spef $(4)) $(1)/$(2).$(3).spef)

FLAT_TILE_DIR ?= $(BUILD)/grebe_tile/final
FLAT_TOP_DIR ?= $(BUILD)/grebe_bf/final
FLAT_TILE_NETLIST ?= $(call final_netlist,$(FLAT_TILE_DIR),grebe_tile)
FLAT_TOP_NETLIST ?= $(call final_netlist,$(FLAT_TOP_DIR),grebe_bf)
FLAT_TILE_FLOW_SPEF := $(BUILD)/grebe_tile/orfs/results/asap7/grebe_tile/final/6_final.spef
FLAT_TILE_SPEF_SLOW ?= $(call final_spef,$(FLAT_TILE_DIR),grebe_tile,slow,$(FLAT_TILE_FLOW_SPEF))
FLAT_TILE_SPEF_FAST ?= $(call final_spef,$(FLAT_TILE_DIR),grebe_tile,fast,$(FLAT_TILE_FLOW_SPEF))
FLAT_TOP_SPEF_SLOW ?= $(call final_spef,$(FLAT_TOP_DIR),grebe_bf,slow)
FLAT_TOP_SPEF_FAST ?= $(call final_spef,$(FLAT_TOP_DIR),grebe_bf,fast)
FLAT_TILE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_SDC ?= constraints/grebe_bf.func.sdc
FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SDC) \
	$(FLAT_TILE_SPEF_SLOW) $(FLAT_TILE_SPEF_FAST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST)

# every check once on a bad input; each must fail
CHECK_BAD := $(CHECK_BUILD)/bad
CHECK_PARTIAL_SENDER := rtl/tile/grebe_partial_sender.sv
expect_fail = if $(MAKE) --no-print-directory $(1) > $(CHECK_BAD)/$(2).log 2>&1; then \
	echo "selftest: $(2) passed on a bad input"; failed=1; \
	else echo "selftest: $(2) failed as it must: $$(grep 'FAIL' $(CHECK_BAD)/$(2).log | grep -v -m 1 echo)"; fi

.PHONY: checks-selftest
CHECK_SELFTESTS := top-bitslice-selftest views-selftest sram-lead-selftest sram-clock-selftest \
	liberty-check-selftest crosstalk-selftest clock-coupling-selftest integration-notes-selftest
checks-selftest: $(CHECK_PLACED_DEF) $(CHECK_PLACED_NETLIST) $(CHECK_BAD)/open_supply.odb
	@mkdir -p $(CHECK_BAD)
	@$(PYTHON) checks/mutants.py def $(CHECK_PLACED_DEF) $(CHECK_BAD)/broken.def
	@$(PYTHON) checks/mutants.py sdc $(CHECK_TILE_SDC) $(CHECK_BAD)/loose.sdc
	@$(PYTHON) checks/mutants.py gate $(CHECK_PLACED_NETLIST) $(CHECK_BAD)/gate_changed.v
	@$(PYTHON) checks/mutants.py enable $(CHECK_PLACED_NETLIST) $(CHECK_BAD)/enable_low.v
	@$(PYTHON) checks/mutants.py reset $(CHECK_PARTIAL_SENDER) $(CHECK_BAD)/grebe_partial_sender.sv
	@failed=0; \
	$(call expect_fail,check-floorplan LEVEL=tile CHECK_TILE_DEF=$(CHECK_BAD)/broken.def,check-floorplan); \
	$(call expect_fail,check-flow-gate CHECK_TILE_SDC=$(CHECK_BAD)/loose.sdc,check-flow-gate-sdc); \
	$(call expect_fail,check-flow-gate CHECK_TILE_DB=$(CHECK_BAD)/open_supply.odb,check-flow-gate-supply); \
	$(call expect_fail,equiv-placed CHECK_TILE_NETLIST=$(CHECK_BAD)/gate_changed.v,equiv-placed); \
	$(call expect_fail,scan-shift LEVEL=tile SCAN_NETLIST=$(CHECK_BAD)/enable_low.v,scan-shift); \
	$(call expect_fail,fourstate FOURSTATE_FILES="$(subst $(CHECK_PARTIAL_SENDER),$(CHECK_BAD)/grebe_partial_sender.sv,$(FOURSTATE_FILES))",fourstate); \
	$(call expect_fail,flat-timing FLAT_TILE_DIR=$(CHECK_BAD)/no_final FLAT_TOP_DIR=$(CHECK_BAD)/no_final,flat-timing); \
	for selftest in $(CHECK_SELFTESTS); do \
		$(MAKE) --no-print-directory $$selftest > $(CHECK_BAD)/$$selftest.log 2>&1 || failed=1; \
		echo "selftest: $$selftest: $$(tail -n 1 $(CHECK_BAD)/$$selftest.log)"; \
	done; \
	test $$failed -eq 0 && echo "selftest: every check failed on its bad input"
