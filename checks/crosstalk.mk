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
CROSSTALK_REPORTS ?= setup_slow hold_slow hold_fast
CROSSTALK_THREADS ?= 2
CROSSTALK_SCRIPT := flow/common/crosstalk.tcl
CROSSTALK_LIMITS_FILE := $(abspath $(lastword $(MAKEFILE_LIST)))

# limits; the check compares the values it is given with these lines and fails where they differ
CROSSTALK_LIMIT := 0
CROSSTALK_LOSS := 5
CROSSTALK_UNANNOTATED := 1

# the top is timed with the tile's views, so they count among its inputs
CROSSTALK_TILE_INPUTS = $(CROSSTALK_TILE_DB) $(CROSSTALK_TILE_SPEF) $(CROSSTALK_TILE_SDC)
CROSSTALK_TOP_INPUTS = $(CROSSTALK_TOP_DB) $(CROSSTALK_TOP_SPEF) $(CROSSTALK_TOP_SDC) $(TILE_LIB) $(TILE_FAST_LIB)

$(eval $(call stamp_rule,$(CROSSTALK_TILE_STAMP),$(wildcard $(CROSSTALK_TILE_INPUTS)) $(CROSSTALK_SCRIPT) $(CROSSTALK_MODEL) $(CROSSTALK_LIMITS_FILE)))
$(eval $(call stamp_rule,$(CROSSTALK_TOP_STAMP),$(wildcard $(CROSSTALK_TOP_INPUTS)) $(CROSSTALK_SCRIPT) $(CROSSTALK_MODEL) $(CROSSTALK_LIMITS_FILE)))

# reports are named by check and corner (setup_slow)
crosstalk_check = $(firstword $(subst _, ,$(1)))
crosstalk_corner = $(lastword $(subst _, ,$(1)))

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
		CROSSTALK_LIMITS_FILE=$(CROSSTALK_LIMITS_FILE) CROSSTALK_LIMIT=$(CROSSTALK_LIMIT) CROSSTALK_LOSS=$(CROSSTALK_LOSS) \
		CROSSTALK_UNANNOTATED=$(CROSSTALK_UNANNOTATED) \
		$(4) NUM_CORES=$(CROSSTALK_THREADS) CORNERS=$(call crosstalk_corner,$*) RUN_LOG_NAME_STEM=crosstalk_$* \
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

crosstalk-tile: $(foreach report,$(CROSSTALK_REPORTS),$(CROSSTALK_TILE_DIR)/$(report).rpt)
	@$(call crosstalk_judge,$^,crosstalk-tile)

crosstalk-top: $(foreach report,$(CROSSTALK_REPORTS),$(CROSSTALK_TOP_DIR)/$(report).rpt)
	@$(call crosstalk_judge,$^,crosstalk-top)

# bad inputs, each timed afresh for setup at SS on the final tile, in a folder and stamp of its own:
#   coupling  the setup uncertainty raised until the slack without coupling is 1 ps above the
#             limit, so that only coupling can fail the check
#   spef      the final SPEF without every 25th net's parasitics (4% of the nets)
#   switch    the coupling model with its switch at 0
#   limits    a slack limit set from outside
CROSSTALK_BAD ?= $(BUILD)/checks/bad/crosstalk
CROSSTALK_BAD_CASES := coupling spef switch limits

crosstalk-selftest: $(CROSSTALK_TILE_DIR)/setup_slow.rpt
	@rm -rf $(CROSSTALK_BAD)
	@mkdir -p $(CROSSTALK_BAD)
	@plain=$$(sed -n 's/^worst slack without coupling: *\(-*[0-9.]*\) ps$$/\1/p' $<); \
	test -n "$$plain" || { echo "FAIL: crosstalk-selftest, no slack without coupling in $<"; exit 1; }; \
	awk -v raise=$$(awk "BEGIN { print $$plain - $(CROSSTALK_LIMIT) - 1 }") \
		'$$1 == "set_clock_uncertainty" && $$2 == "-setup" { $$3 = $$3 + raise } { print }' \
		$(CROSSTALK_TILE_SDC) > $(CROSSTALK_BAD)/one_ps.sdc
	@cmp -s $(CROSSTALK_TILE_SDC) $(CROSSTALK_BAD)/one_ps.sdc \
		&& { echo "FAIL: crosstalk-selftest, no setup uncertainty to raise"; exit 1; } || true
	@awk '/^\*D_NET/ { nets++; drop = (nets % 25 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
		$(CROSSTALK_TILE_SPEF) > $(CROSSTALK_BAD)/cut.spef
	@$(call CROSSTALK_MODEL_WITHOUT_TERMS,$(CROSSTALK_MODEL)) > $(CROSSTALK_BAD)/switch_off.tcl
	@cmp -s $(CROSSTALK_MODEL) $(CROSSTALK_BAD)/switch_off.tcl \
		&& { echo "FAIL: crosstalk-selftest, no coupling switch in the model"; exit 1; } || true
	@failed=0; \
	for case in $(CROSSTALK_BAD_CASES); do \
		head="^FAIL: crosstalk setup at slow"; \
		case $$case in \
		coupling) inputs="CROSSTALK_TILE_SDC=$(CROSSTALK_BAD)/one_ps.sdc"; \
			reason="$$head (slack with coupling under the limit), worst slack -[0-9.]* ps with coupling (\(0\.99\|1\.00\|1\.01\) ps without)";; \
		spef) inputs="CROSSTALK_TILE_SPEF=$(CROSSTALK_BAD)/cut.spef"; \
			reason="$$head ([0-9]* of [0-9]* nets without parasitics)";; \
		switch) inputs="CROSSTALK_MODEL=$(abspath $(CROSSTALK_BAD))/switch_off.tcl"; \
			reason="$$head (no endpoint loses slack with coupling), worst slack \([0-9.]*\) ps with coupling (\1 ps without)";; \
		limits) inputs="CROSSTALK_LIMIT=-1000"; \
			reason="$$head (CROSSTALK_LIMIT -1000 differs from the committed $(CROSSTALK_LIMIT))";; \
		esac; \
		evidence=$(CROSSTALK_BAD)/$$case/setup_slow.rpt; \
		if $(MAKE) --no-print-directory crosstalk-tile $$inputs CROSSTALK_TILE_DIR=$(CROSSTALK_BAD)/$$case \
			CROSSTALK_TILE_STAMP=crosstalk-selftest-$$case CROSSTALK_REPORTS=setup_slow > $(CROSSTALK_BAD)/$$case.log 2>&1; then \
			echo "selftest: crosstalk-tile passed on the $$case input"; failed=1; \
		elif ! tail -n 1 $$evidence 2>/dev/null | grep -q "$$reason"; then \
			tail -n 3 $(CROSSTALK_BAD)/$$case.log; \
			echo "selftest: crosstalk-tile failed on the $$case input, but not for the reason it must"; failed=1; \
		else \
			echo "selftest: crosstalk-tile failed on the $$case input as it must:"; tail -n 1 $$evidence; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: crosstalk-selftest"; exit 1; fi; \
	echo "PASS: crosstalk-selftest, the check failed on all four bad inputs, each for its own reason"
