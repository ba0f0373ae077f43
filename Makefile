BUILD := build
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.PHONY: all FORCE

include tools/tools.mk

# content stamps: a stage reruns when the content of its inputs changes, not their dates
# $(call stamp,NAME,FILES) names a file that changes only when FILES change
define stamp_rule
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$ && { cmp -s $$@.$$$$$$$$ $$@ || mv $$@.$$$$$$$$ $$@; }; rm -f $$@.$$$$$$$$
endef
stamp = $(BUILD)/stamps/$(1).sha

RTL_PKG := rtl/grebe_pkg.sv
RTL_COMMON := rtl/grebe_clock_gate.sv rtl/grebe_reset_check.sv rtl/grebe_sram.sv
TILE_RTL = $(RTL_PKG) $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL = $(RTL_PKG) $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SRAM_MODEL := macros/fakeram7_64x256.sv

include model/model.mk
include tb/bench.mk
include tools/sim.mk
include tools/synth.mk
include flow/tile/tile.mk
include flow/top/top.mk
include flow/top/added_cells.mk
-include checks/checks.mk
-include checks/bitslice.mk
-include checks/sram_lead.mk
-include checks/liberty.mk
-include checks/crosstalk.mk
-include checks/clock_coupling.mk
-include tools/checks.mk
-include flow/handoff.mk

# sign-off runs; each run with --only gets a folder of its own
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: signoff-function-bf signoff-function-tile signoff-early-bf signoff-early-tile

signoff-function-bf:
	$(SIGNOFF) run signoff/grebe_bf.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_grebe_bf

signoff-function-tile:
	$(SIGNOFF) run signoff/grebe_tile.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_grebe_tile

signoff-early-tile: $(CHECK_PLACED_DEF)
	$(SIGNOFF) run signoff/grebe_tile.toml --early $(CHECK_PLACED_DEF) -j $(SIGNOFF_JOBS)

signoff-early-bf: synth-top
	$(SIGNOFF) run signoff/grebe_bf.toml --early $(BUILD)/grebe_bf/synth/synth.v -j $(SIGNOFF_JOBS)

# continuous integration: every step runs, and the target fails if one did
CI_STEPS := model-test cases-check signoff-function-bf signoff-function-tile \
	tile-gpl check-flow-gate equiv-placed check-floorplan-tile signoff-early-tile signoff-early-bf

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
			passed=$$((passed + 1)); result=pass; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
		fi; \
		echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
		if [ $$result = FAIL ]; then tail -n 25 $(BUILD)/ci/$$step.log; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole sign-off: every level from the sources to GDS, the sign-off command at each level with
# its record, and the project's own checks. Every step runs. The tile's sign-off runs beside the
# top's flow, and both levels' checks beside the top's sign-off. The top's sign-off starts only
# once the tile's has ended, since it requires that run to have passed the tile's GDS, and the
# two sign-off runs never overlap. Each level's crosstalk check follows its sign-off run, whose
# constraints, parasitics and endpoint table it reads.
SIGNOFF_TILE_FLOW := tile-final tile-views tile-view-arcs
SIGNOFF_TILE_CHECKS := tile-liberty-check check-floorplan-tile-final tile-bitslice \
	tile-bitslice-final scan-shift-tile fourstate crosstalk-tile clock-coupling-tile
SIGNOFF_TOP_CHECKS := check-floorplan-top check-floorplan-top-final top-bitslice sram-lead \
	sram-clock scan-shift-top flat-timing clock-coupling-top
SIGNOFF_LANE_JOBS ?= 6
SIGNOFF_STEPS_DIR := $(BUILD)/signoff-steps

signoff_lane = for step in $(1); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step $(2) > $(SIGNOFF_STEPS_DIR)/$$step.log 2>&1; then \
			result=pass; else result=FAIL; fi; \
		{ echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
		  grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/$$step.log; } | tee -a $(SIGNOFF_STEPS_DIR)/summary; \
	done

.PHONY: signoff signoff-tile signoff-bf tile-bitslice-final check-floorplan-tile-final check-floorplan-top-final scan-shift-tile scan-shift-top

signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "revision $$(git rev-parse HEAD), $(THREADS) threads, started $$(date -u +%FT%TZ)" | tee $(SIGNOFF_STEPS_DIR)/summary
	@$(call signoff_lane,$(SIGNOFF_TILE_FLOW))
	@{ $(call signoff_lane,top-final); } & \
	 { $(call signoff_lane,signoff-tile,SIGNOFF_RECORD=--record SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS)); } & \
	 wait
	@{ $(call signoff_lane,signoff-bf crosstalk-top,SIGNOFF_RECORD=--record); } & \
	 { $(call signoff_lane,$(SIGNOFF_TILE_CHECKS),CHECK_THREADS=2); } & \
	 { $(call signoff_lane,$(SIGNOFF_TOP_CHECKS),CHECK_THREADS=2); } & \
	 wait
	@passed=$$(grep -c '^pass ' $(SIGNOFF_STEPS_DIR)/summary); failed=$$(grep -c '^FAIL ' $(SIGNOFF_STEPS_DIR)/summary); \
	echo "signoff: $$passed passed, $$failed failed, ended $$(date -u +%FT%TZ)" | tee -a $(SIGNOFF_STEPS_DIR)/summary; \
	test $$failed -eq 0

signoff-tile:
	$(SIGNOFF) run signoff/grebe_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-bf:
	$(SIGNOFF) run signoff/grebe_bf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# release bars at both levels, one whole run at a time, each in a folder of its own so that the
# recorded runs stay. The committed integration notes are compared first with what the build's
# reports give, so that stale notes fail the release before the hour of sign-off runs.
.PHONY: release
release: integration-notes-check
	$(SIGNOFF) run signoff/grebe_tile.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_grebe_tile
	$(SIGNOFF) run signoff/grebe_bf.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_grebe_bf

# bit-slice report on the routed tile, the placement that is signed off
tile-bitslice-final: $(BUILD)/grebe_tile/final/grebe_tile.def
	@mkdir -p $(BUILD)/grebe_tile/bitslice_final
	LEF_FILES="$(TILE_LEFS)" DEF_FILE=$< LANE_INSTANCE=g_lane REGISTER_MASTERS="SDF* DFF*" \
		READ_DATA_BUSES="rd_data_even rd_data_odd" REPORT=$(BUILD)/grebe_tile/bitslice_final/bitslice.rpt \
		$(OPENROAD) -exit -no_init -no_splash flow/common/bitslice_report.tcl > $(BUILD)/grebe_tile/bitslice_final/bitslice.log 2>&1; \
		status=$$?; tail -2 $(BUILD)/grebe_tile/bitslice_final/bitslice.log; exit $$status

check-floorplan-tile-final:
	$(MAKE) --no-print-directory check-floorplan LEVEL=tile CHECK_TILE_DEF=$(BUILD)/grebe_tile/final/grebe_tile.def

check-floorplan-top-final:
	$(MAKE) --no-print-directory check-floorplan LEVEL=top CHECK_TOP_DEF=$(BUILD)/grebe_bf/final/grebe_bf.def

scan-shift-tile:
	$(MAKE) --no-print-directory scan-shift LEVEL=tile SCAN_NETLIST=$(BUILD)/grebe_tile/final/final.v

scan-shift-top:
	$(MAKE) --no-print-directory scan-shift LEVEL=top

