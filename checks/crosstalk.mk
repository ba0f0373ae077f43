.PHONY: crosstalk-tile crosstalk-top crosstalk-selftest

# final layouts of both levels; they enter through content stamps only, so a change of layout or
# script reruns the check, and the check cannot start a layout run
CROSSTALK_TILE_DIR ?= $(BUILD)/grebe_tile/crosstalk
CROSSTALK_TILE_DB ?= $(TILE_FINAL_RESULTS)/6_final.odb
CROSSTALK_TILE_SPEF ?= $(TILE_FINAL_RESULTS)/6_final.spef
CROSSTALK_TILE_SDC ?= $(TILE_SDC)
CROSSTALK_TILE_STAMP ?= crosstalk-tile
CROSSTALK_TOP_DIR ?= $(BUILD)/grebe_bf/crosstalk
CROSSTALK_TOP_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb
CROSSTALK_TOP_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
CROSSTALK_TOP_SDC ?= $(TOP_SDC)
CROSSTALK_TOP_STAMP ?= crosstalk-top
CROSSTALK_CORNERS ?= slow fast
CROSSTALK_THREADS ?= 2
CROSSTALK_SCRIPT := flow/common/crosstalk.tcl

# the top is timed with the tile's views, so they count among its inputs
CROSSTALK_TILE_INPUTS = $(CROSSTALK_TILE_DB) $(CROSSTALK_TILE_SPEF) $(CROSSTALK_TILE_SDC)
CROSSTALK_TOP_INPUTS = $(CROSSTALK_TOP_DB) $(CROSSTALK_TOP_SPEF) $(CROSSTALK_TOP_SDC) $(TILE_LIB) $(TILE_FAST_LIB)

$(eval $(call stamp_rule,$(CROSSTALK_TILE_STAMP),$(wildcard $(CROSSTALK_TILE_INPUTS)) $(CROSSTALK_SCRIPT) $(CROSSTALK_MODEL)))
$(eval $(call stamp_rule,$(CROSSTALK_TOP_STAMP),$(wildcard $(CROSSTALK_TOP_INPUTS)) $(CROSSTALK_SCRIPT) $(CROSSTALK_MODEL)))

# setup at SS, hold at FF
crosstalk_check = $(if $(filter slow,$(1)),setup,hold)

crosstalk_verdict = '^\(PASS\|FAIL\): crosstalk '

# one timer run: report, level, inputs (database, parasitics, constraints, then the rest), flow command
# a FAIL verdict exits 1 too, so the report is kept whenever it ends in a verdict and the level's
# target judges it; the old report goes first, so that a run that stops early leaves none
define crosstalk_run
	@rm -f $(1)
	@mkdir -p $(dir $(1))
	@missing=""; for file in $(3); do test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "FAIL: crosstalk $(2) $*, missing:$$missing"; exit 1; fi
	@CROSSTALK_DB=$(abspath $(word 1,$(3))) CROSSTALK_SPEF=$(abspath $(word 2,$(3))) CROSSTALK_SDC=$(abspath $(word 3,$(3))) \
		CROSSTALK_CHECK=$(call crosstalk_check,$*) CROSSTALK_MODEL=$(abspath $(CROSSTALK_MODEL)) CROSSTALK_REPORT=$(abspath $(1)) \
		$(4) NUM_CORES=$(CROSSTALK_THREADS) CORNERS=$* RUN_LOG_NAME_STEM=crosstalk_$* \
		run RUN_SCRIPT=$(abspath $(CROSSTALK_SCRIPT)) > $(basename $(1)).log 2>&1; \
		status=$$?; \
		if ! test -f $(1) || ! tail -n 1 $(1) | grep -q $(crosstalk_verdict); then \
			rm -f $(1); tail -n 10 $(basename $(1)).log; \
			echo "FAIL: crosstalk $(2) $*, the timer run ended without a verdict, exit $$status"; exit 1; fi
endef

$(CROSSTALK_TILE_DIR)/%.rpt: $(call stamp,$(CROSSTALK_TILE_STAMP))
	$(call crosstalk_run,$@,grebe_tile,$(CROSSTALK_TILE_INPUTS),$(TILE_ORFS))

$(CROSSTALK_TOP_DIR)/%.rpt: $(call stamp,$(CROSSTALK_TOP_STAMP))
	$(call crosstalk_run,$@,grebe_bf,$(CROSSTALK_TOP_INPUTS),$(TOP_STAGE_ORFS))

# verdicts of a level's reports
crosstalk_judge = failed=0; for report in $(1); do \
		if test -f $$report && tail -n 1 $$report | grep -q $(crosstalk_verdict); then tail -n 1 $$report; \
		else echo "FAIL: $(2), no verdict in $$report"; failed=1; fi; \
		tail -n 1 $$report 2>/dev/null | grep -q '^PASS: crosstalk ' || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: $(2)"; exit 1; fi; echo "PASS: $(2)"

crosstalk-tile: $(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK_TILE_DIR)/$(corner).rpt)
	@$(call crosstalk_judge,$^,crosstalk-tile)

crosstalk-top: $(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK_TOP_DIR)/$(corner).rpt)
	@$(call crosstalk_judge,$^,crosstalk-top)

# bad inputs: the final tile under its function constraints at a clock period of 800 ps, which
# leaves setup at SS far below zero with or without coupling, and the final tile without its
# parasitics. Each runs afresh at SS only, in a folder and stamp of its own, so the reports of
# the level stay as they are.
CROSSTALK_BAD ?= $(BUILD)/checks/bad/crosstalk
CROSSTALK_SHORT_PERIOD ?= 800

crosstalk-selftest:
	@rm -rf $(CROSSTALK_BAD)
	@mkdir -p $(CROSSTALK_BAD)
	@sed 's/^\(create_clock -name clk -period\) 1000 /\1 $(CROSSTALK_SHORT_PERIOD) /' constraints/grebe_tile.func.sdc \
		> $(CROSSTALK_BAD)/short_period.sdc
	@cmp -s constraints/grebe_tile.func.sdc $(CROSSTALK_BAD)/short_period.sdc \
		&& { echo "FAIL: crosstalk-selftest, no 1000 ps clk period to shorten"; exit 1; } || true
	@failed=0; \
	for case in short_period no_spef; do \
		if [ $$case = short_period ]; then inputs="CROSSTALK_TILE_SDC=$(CROSSTALK_BAD)/short_period.sdc"; \
			evidence=$(CROSSTALK_BAD)/$$case/slow.rpt; reason="^FAIL: crosstalk setup at slow, worst slack -[0-9.]* ps with coupling"; \
		else inputs="CROSSTALK_TILE_SPEF=$(CROSSTALK_BAD)/no_spef/missing.spef"; \
			evidence=$(CROSSTALK_BAD)/$$case.log; reason="^FAIL: crosstalk grebe_tile slow, missing: .*/missing.spef$$"; fi; \
		if $(MAKE) --no-print-directory crosstalk-tile $$inputs CROSSTALK_TILE_DIR=$(CROSSTALK_BAD)/$$case \
			CROSSTALK_TILE_STAMP=crosstalk-selftest-$$case CROSSTALK_CORNERS=slow > $(CROSSTALK_BAD)/$$case.log 2>&1; then \
			echo "selftest: crosstalk-tile passed on the $$case input"; failed=1; \
		elif ! grep -q "$$reason" $$evidence 2>/dev/null; then \
			tail -n 3 $(CROSSTALK_BAD)/$$case.log; \
			echo "selftest: crosstalk-tile failed on the $$case input, but not for the reason it must"; failed=1; \
		else \
			echo "selftest: crosstalk-tile failed on the $$case input as it must:"; grep -m 1 "$$reason" $$evidence; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: crosstalk-selftest"; exit 1; fi; \
	echo "PASS: crosstalk-selftest, the check failed on both bad inputs"
