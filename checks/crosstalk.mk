.PHONY: crosstalk-tile crosstalk-top crosstalk-selftest

# final layouts of both levels and the sign-off runs of those layouts; they enter through content
# stamps only, so a change of layout, sign-off run or script reruns the check, and the check
# starts neither a layout run nor a sign-off run
CROSSTALK_TILE_DIR ?= $(BUILD)/grebe_tile/crosstalk
CROSSTALK_TILE_DB ?= $(TILE_FINAL_RESULTS)/6_final.odb
CROSSTALK_TILE_DEF ?= $(TILE_FINAL_RESULTS)/6_final.def
CROSSTALK_TILE_SIGNOFF ?= $(BUILD)/signoff/grebe_tile
CROSSTALK_TILE_STAMP ?= crosstalk-tile
CROSSTALK_TOP_DIR ?= $(BUILD)/grebe_bf/crosstalk
CROSSTALK_TOP_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb
CROSSTALK_TOP_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
CROSSTALK_TOP_SIGNOFF ?= $(BUILD)/signoff/grebe_bf
CROSSTALK_TOP_STAMP ?= crosstalk-top
CROSSTALK_REPORTS ?= setup_slow hold_slow hold_fast
CROSSTALK_THREADS ?= 2
CROSSTALK_MODE := func
CROSSTALK_SCRIPT := flow/common/crosstalk.tcl
CROSSTALK_FACTS := checks/signoff_facts.py
# the check finds this file from its own script, so no setting can point it at other limits
override CROSSTALK_LIMITS_FILE := $(abspath $(lastword $(MAKEFILE_LIST)))

# limits; the check compares the values it is given with these lines and fails where they differ
CROSSTALK_SETUP_LIMIT := 10
CROSSTALK_HOLD_LIMIT := 0
CROSSTALK_LOSS := 5
CROSSTALK_SETUP_SHARE := 90
CROSSTALK_HOLD_SHARE := 30
CROSSTALK_UNANNOTATED := 1
CROSSTALK_SIGNOFF_WORST := 100
CROSSTALK_SIGNOFF_MARGIN := 1
CROSSTALK_LIMIT_NAMES := CROSSTALK_SETUP_LIMIT CROSSTALK_HOLD_LIMIT CROSSTALK_LOSS CROSSTALK_SETUP_SHARE \
	CROSSTALK_HOLD_SHARE CROSSTALK_UNANNOTATED CROSSTALK_SIGNOFF_WORST CROSSTALK_SIGNOFF_MARGIN

# the constraints, parasitics and endpoint table of each corner come from the sign-off run; a
# self-test may put its own constraints or parasitics in their place
CROSSTALK_TILE_SDC ?=
CROSSTALK_TILE_SPEF ?=
CROSSTALK_TOP_SDC ?=
CROSSTALK_TOP_SPEF ?=
crosstalk_signed = $(1)/report.json $(foreach corner,SS FF,$(1)/parasitics/$(corner).spef \
	$(1)/timing/$(CROSSTALK_MODE)/$(corner)/effective.sdc $(1)/timing/$(CROSSTALK_MODE)/$(corner)/sta.tsv)

# files that the sign-off run must have read, under its own names for them
CROSSTALK_TILE_READ = build/grebe_tile/final/grebe_tile.def=$(CROSSTALK_TILE_DEF) constraints/grebe_tile.func.sdc=$(TILE_SDC)
CROSSTALK_TOP_READ = build/grebe_bf/final/grebe_bf.def=$(CROSSTALK_TOP_DEF) constraints/grebe_bf.func.sdc=$(TOP_SDC)
CROSSTALK_TOP_READ_slow = build/grebe_tile/views/arcs/grebe_tile_slow.lib=$(TILE_LIB)
CROSSTALK_TOP_READ_fast = build/grebe_tile/views/arcs/grebe_tile_fast.lib=$(TILE_FAST_LIB)

# the top is timed with the tile's views, so they count among its inputs
CROSSTALK_TILE_INPUTS = $(CROSSTALK_TILE_DB) $(CROSSTALK_TILE_DEF) $(TILE_SDC) $(call crosstalk_signed,$(CROSSTALK_TILE_SIGNOFF)) \
	$(CROSSTALK_TILE_SDC) $(CROSSTALK_TILE_SPEF)
CROSSTALK_TOP_INPUTS = $(CROSSTALK_TOP_DB) $(CROSSTALK_TOP_DEF) $(TOP_SDC) $(call crosstalk_signed,$(CROSSTALK_TOP_SIGNOFF)) \
	$(CROSSTALK_TOP_SDC) $(CROSSTALK_TOP_SPEF) $(TILE_LIB) $(TILE_FAST_LIB)
crosstalk_libraries = $(shell find $(1)/liberty -type f 2>/dev/null)

$(eval $(call stamp_rule,$(CROSSTALK_TILE_STAMP),$(wildcard $(CROSSTALK_TILE_INPUTS)) \
	$(call crosstalk_libraries,$(CROSSTALK_TILE_SIGNOFF)) $(CROSSTALK_SCRIPT) $(CROSSTALK_FACTS) $(CROSSTALK_MODEL) $(CROSSTALK_LIMITS_FILE)))
$(eval $(call stamp_rule,$(CROSSTALK_TOP_STAMP),$(wildcard $(CROSSTALK_TOP_INPUTS)) \
	$(call crosstalk_libraries,$(CROSSTALK_TOP_SIGNOFF)) $(CROSSTALK_SCRIPT) $(CROSSTALK_FACTS) $(CROSSTALK_MODEL) $(CROSSTALK_LIMITS_FILE)))

# reports are named by check and corner (setup_slow); sign-off names the corners SS and FF
crosstalk_check = $(firstword $(subst _, ,$(1)))
crosstalk_corner = $(lastword $(subst _, ,$(1)))
crosstalk_signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(error no sign-off corner for $(1))))
crosstalk_timing = $(1)/timing/$(CROSSTALK_MODE)/$(call crosstalk_signoff_corner,$(call crosstalk_corner,$(2)))

crosstalk_verdict = '^\(PASS\|FAIL\): crosstalk '

# one timer run: report, level, sign-off run, constraints, parasitics, database, files the sign-off
# run must have read, flow command. A FAIL verdict exits 1 too, so the report is kept whenever it
# ends in a verdict and the level's target judges it; the old report goes first, so that a run that
# stops early leaves none.
define crosstalk_run
	@rm -f $(1) $(basename $(1))_signoff.tsv
	@mkdir -p $(dir $(1))
	@missing=""; for file in $(4) $(5) $(6) $(3)/report.json $(call crosstalk_timing,$(3),$*)/sta.tsv \
		$(foreach pair,$(7),$(lastword $(subst =, ,$(pair)))); do test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "FAIL: crosstalk $(2) $*, missing:$$missing"; exit 1; fi
	@$(PYTHON) $(CROSSTALK_FACTS) --run $(3) --mode $(CROSSTALK_MODE) --corner $(call crosstalk_signoff_corner,$(call crosstalk_corner,$*)) \
		--check $(call crosstalk_check,$*) $(addprefix --input ,$(7)) --out $(basename $(1))_signoff.tsv \
		> $(basename $(1))_signoff.log 2>&1; \
	CROSSTALK_DB=$(abspath $(6)) CROSSTALK_SPEF=$(abspath $(5)) CROSSTALK_SDC=$(abspath $(4)) \
		CROSSTALK_SIGNOFF=$(abspath $(3)) CROSSTALK_FACTS=$(abspath $(basename $(1))_signoff.tsv) \
		CROSSTALK_CHECK=$(call crosstalk_check,$*) CROSSTALK_MODEL=$(abspath $(CROSSTALK_MODEL)) CROSSTALK_REPORT=$(abspath $(1)) \
		$(foreach name,$(CROSSTALK_LIMIT_NAMES),$(name)=$($(name))) \
		$(8) NUM_CORES=$(CROSSTALK_THREADS) CORNERS=$(call crosstalk_corner,$*) RUN_LOG_NAME_STEM=crosstalk_$* \
		run RUN_SCRIPT=$(abspath $(CROSSTALK_SCRIPT)) > $(basename $(1)).log 2>&1; \
		status=$$?; \
		if ! test -f $(1) || ! tail -n 1 $(1) | grep -q $(crosstalk_verdict); then \
			rm -f $(1); tail -n 10 $(basename $(1))_signoff.log $(basename $(1)).log; \
			echo "FAIL: crosstalk $(2) $*, the timer run ended without a verdict, exit $$status"; exit 1; fi
endef

$(CROSSTALK_TILE_DIR)/%.rpt: $(call stamp,$(CROSSTALK_TILE_STAMP))
	$(call crosstalk_run,$@,grebe_tile,$(CROSSTALK_TILE_SIGNOFF),$(or $(CROSSTALK_TILE_SDC),$(call crosstalk_timing,$(CROSSTALK_TILE_SIGNOFF),$*)/effective.sdc),$(or $(CROSSTALK_TILE_SPEF),$(CROSSTALK_TILE_SIGNOFF)/parasitics/$(call crosstalk_signoff_corner,$(call crosstalk_corner,$*)).spef),$(CROSSTALK_TILE_DB),$(CROSSTALK_TILE_READ),$(TILE_ORFS))

$(CROSSTALK_TOP_DIR)/%.rpt: $(call stamp,$(CROSSTALK_TOP_STAMP))
	$(call crosstalk_run,$@,grebe_bf,$(CROSSTALK_TOP_SIGNOFF),$(or $(CROSSTALK_TOP_SDC),$(call crosstalk_timing,$(CROSSTALK_TOP_SIGNOFF),$*)/effective.sdc),$(or $(CROSSTALK_TOP_SPEF),$(CROSSTALK_TOP_SIGNOFF)/parasitics/$(call crosstalk_signoff_corner,$(call crosstalk_corner,$*)).spef),$(CROSSTALK_TOP_DB),$(CROSSTALK_TOP_READ) $(CROSSTALK_TOP_READ_$(call crosstalk_corner,$*)),$(TOP_STAGE_ORFS))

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

# bad inputs, each timed afresh in a folder and stamp of its own, setup at SS on the final tile
# unless named:
#   coupling  the setup uncertainty raised until the slack without coupling is 1 ps above the
#             limit, so that only coupling can fail the check
#   spef      sign-off's SPEF without every 25th net's parasitics (4% of the nets)
#   switch    the coupling model with its switch at 0
#   limits    a setup limit set from outside, with a limits file of its own named on the command line
#   report    a sign-off run whose report.json is cut short
#   hold      hold at FF, the hold uncertainty raised until 1 ps of slack is left without coupling
#   gating    the setup time of the clock gate that loses the most derated until its enable has 1 ps
#             above the limit, so that only that clock-gating check can fail; a first run at a derate
#             of 2 gives the setup time. An uncertainty at the gate's clock pin would reach every
#             register behind the gate.
#   top       setup at SS on the top, its setup uncertainty raised as for coupling
#   views     setup at SS on the top, with a tile view that sign-off's run did not read
CROSSTALK_BAD ?= $(BUILD)/checks/bad/crosstalk
CROSSTALK_BAD_CASES := coupling spef switch limits report hold gating top views
crosstalk_worst_plain = sed -n 's/^worst slack without coupling: *\(-*[0-9.]*\) ps$$/\1/p' $(1)
crosstalk_raise = awk -v raise=$(3) '$$1 == "set_clock_uncertainty" && $$2 == "-$(2)" { $$3 = sprintf("%.7f", $$3 + raise) } { print }' $(1)
CROSSTALK_SELFTEST_TILE_SS = $(call crosstalk_timing,$(CROSSTALK_TILE_SIGNOFF),setup_slow)
CROSSTALK_SELFTEST_TILE_FF = $(call crosstalk_timing,$(CROSSTALK_TILE_SIGNOFF),hold_fast)
CROSSTALK_SELFTEST_TOP_SS = $(call crosstalk_timing,$(CROSSTALK_TOP_SIGNOFF),setup_slow)

crosstalk-selftest: $(CROSSTALK_TILE_DIR)/setup_slow.rpt $(CROSSTALK_TILE_DIR)/hold_fast.rpt $(CROSSTALK_TOP_DIR)/setup_slow.rpt
	@rm -rf $(CROSSTALK_BAD)
	@mkdir -p $(CROSSTALK_BAD)
	@tile=$$($(call crosstalk_worst_plain,$(CROSSTALK_TILE_DIR)/setup_slow.rpt)); \
	hold=$$($(call crosstalk_worst_plain,$(CROSSTALK_TILE_DIR)/hold_fast.rpt)); \
	top=$$($(call crosstalk_worst_plain,$(CROSSTALK_TOP_DIR)/setup_slow.rpt)); \
	test -n "$$tile" -a -n "$$hold" -a -n "$$top" || { echo "FAIL: crosstalk-selftest, no slack without coupling in the reports"; exit 1; }; \
	$(call crosstalk_raise,$(CROSSTALK_SELFTEST_TILE_SS)/effective.sdc,setup,$$(awk "BEGIN { print ($$tile - $(CROSSTALK_SETUP_LIMIT) - 1) / 1000 }")) \
		> $(CROSSTALK_BAD)/one_ps.sdc; \
	$(call crosstalk_raise,$(CROSSTALK_SELFTEST_TILE_FF)/effective.sdc,hold,$$(awk "BEGIN { print ($$hold - $(CROSSTALK_HOLD_LIMIT) - 1) / 1000 }")) \
		> $(CROSSTALK_BAD)/hold_one_ps.sdc; \
	$(call crosstalk_raise,$(CROSSTALK_SELFTEST_TOP_SS)/effective.sdc,setup,$$(awk "BEGIN { print ($$top - $(CROSSTALK_SETUP_LIMIT) - 1) / 1000 }")) \
		> $(CROSSTALK_BAD)/top_one_ps.sdc
	@for pair in $(CROSSTALK_SELFTEST_TILE_SS)/effective.sdc:one_ps $(CROSSTALK_SELFTEST_TILE_FF)/effective.sdc:hold_one_ps \
		$(CROSSTALK_SELFTEST_TOP_SS)/effective.sdc:top_one_ps; do \
		cmp -s $${pair%:*} $(CROSSTALK_BAD)/$${pair#*:}.sdc && { echo "FAIL: crosstalk-selftest, no uncertainty to raise in $${pair%:*}"; exit 1; } || true; \
	done
	@gate=$$(awk -F, '$$2 == "clock_gate" && (best == "" || $$4 > best) { best = $$4; line = $$1 " " $$5 } END { print line }' \
		$(CROSSTALK_TILE_DIR)/setup_slow_endpoints.csv); \
	set -- $$gate; test $$# -eq 2 || { echo "FAIL: crosstalk-selftest, no clock-gating check in $(CROSSTALK_TILE_DIR)/setup_slow_endpoints.csv"; exit 1; }; \
	{ cat $(CROSSTALK_SELFTEST_TILE_SS)/effective.sdc; printf 'set_timing_derate -cell_check -late 2 [get_cells {%s}]\n' "$${1%/*}"; } \
		> $(CROSSTALK_BAD)/gate_probe.sdc; \
	$(MAKE) --no-print-directory crosstalk-tile CROSSTALK_TILE_SDC=$(CROSSTALK_BAD)/gate_probe.sdc CROSSTALK_TILE_DIR=$(CROSSTALK_BAD)/gate_probe \
		CROSSTALK_TILE_STAMP=crosstalk-selftest-gate-probe CROSSTALK_REPORTS=setup_slow > $(CROSSTALK_BAD)/gate_probe.log 2>&1; \
	check=$$(awk -F, -v pin="$$1" -v plain=$$2 '$$1 == pin { print plain - $$5 }' $(CROSSTALK_BAD)/gate_probe/setup_slow_endpoints.csv); \
	awk "BEGIN { exit !($${check:-0} > 0) }" || { echo "FAIL: crosstalk-selftest, no setup time of $$1 from the derated run"; exit 1; }; \
	{ cat $(CROSSTALK_SELFTEST_TILE_SS)/effective.sdc; \
	  printf 'set_timing_derate -cell_check -late %.6f [get_cells {%s}]\n' $$(awk "BEGIN { print 1 + ($$2 - $(CROSSTALK_SETUP_LIMIT) - 1) / $$check }") "$${1%/*}"; \
	} > $(CROSSTALK_BAD)/gate.sdc
	@awk '/^\*D_NET/ { nets++; drop = (nets % 25 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
		$(CROSSTALK_TILE_SIGNOFF)/parasitics/SS.spef > $(CROSSTALK_BAD)/cut.spef
	@$(call CROSSTALK_MODEL_WITHOUT_TERMS,$(CROSSTALK_MODEL)) > $(CROSSTALK_BAD)/switch_off.tcl
	@cmp -s $(CROSSTALK_MODEL) $(CROSSTALK_BAD)/switch_off.tcl \
		&& { echo "FAIL: crosstalk-selftest, no coupling switch in the model"; exit 1; } || true
	@sed 's/^CROSSTALK_SETUP_LIMIT := .*/CROSSTALK_SETUP_LIMIT := -1000/' $(CROSSTALK_LIMITS_FILE) > $(CROSSTALK_BAD)/loose.mk
	@mkdir -p $(CROSSTALK_BAD)/run && for part in timing parasitics liberty; do \
		ln -s $(abspath $(CROSSTALK_TILE_SIGNOFF))/$$part $(CROSSTALK_BAD)/run/$$part; done; \
	head -c 4000 $(CROSSTALK_TILE_SIGNOFF)/report.json > $(CROSSTALK_BAD)/run/report.json
	@sed '$$a /* not the view of the sign-off run */' $(TILE_LIB) > $(CROSSTALK_BAD)/grebe_tile_slow.lib
	@failed=0; \
	for case in $(CROSSTALK_BAD_CASES); do \
		level=tile; prefix=CROSSTALK_TILE; report=setup_slow; \
		tile_setup="^FAIL: crosstalk grebe_tile setup at slow"; \
		under="[0-9]* of [0-9]* endpoints under $(CROSSTALK_SETUP_LIMIT) ps with coupling"; \
		eleven="ps with coupling (\(10\.99\|11\.00\|11\.01\) ps without"; \
		case $$case in \
		coupling) inputs="CROSSTALK_TILE_SDC=$(CROSSTALK_BAD)/one_ps.sdc"; \
			reason="$$tile_setup ($$under ([^)]*)), worst slack -[0-9.]* $$eleven";; \
		spef) inputs="CROSSTALK_TILE_SPEF=$(CROSSTALK_BAD)/cut.spef"; \
			reason="$$tile_setup ([0-9]* of [0-9]* nets without parasitics)";; \
		switch) inputs="CROSSTALK_MODEL=$(abspath $(CROSSTALK_BAD))/switch_off.tcl"; \
			reason="$$tile_setup (0 of [0-9]* endpoints (0\.0%) lose more than $(CROSSTALK_LOSS) ps with coupling, under the committed $(CROSSTALK_SETUP_SHARE)%), worst slack \([0-9.]*\) ps with coupling (\1 ps without";; \
		limits) inputs="CROSSTALK_SETUP_LIMIT=-1000 CROSSTALK_LIMITS_FILE=$(abspath $(CROSSTALK_BAD))/loose.mk"; \
			reason="$$tile_setup (CROSSTALK_SETUP_LIMIT -1000 differs from the committed $(CROSSTALK_SETUP_LIMIT))";; \
		report) inputs="CROSSTALK_TILE_SIGNOFF=$(CROSSTALK_BAD)/run"; \
			reason="$$tile_setup (sign-off's report [^ ]*/report.json cannot be read";; \
		hold) inputs="CROSSTALK_TILE_SDC=$(CROSSTALK_BAD)/hold_one_ps.sdc"; report=hold_fast; \
			reason="^FAIL: crosstalk grebe_tile hold at fast ([0-9]* of [0-9]* endpoints under $(CROSSTALK_HOLD_LIMIT) ps with coupling ([^)]*)), worst slack -[0-9.]* ps with coupling (\(0\.99\|1\.00\|1\.01\) ps without";; \
		gating) inputs="CROSSTALK_TILE_SDC=$(CROSSTALK_BAD)/gate.sdc"; \
			reason="$$tile_setup (1 of [0-9]* endpoints under $(CROSSTALK_SETUP_LIMIT) ps with coupling (registers 0, clock gates 1, macro pins 0, outputs 0)), worst slack -[0-9.]* $$eleven";; \
		top) inputs="CROSSTALK_TOP_SDC=$(CROSSTALK_BAD)/top_one_ps.sdc"; level=top; prefix=CROSSTALK_TOP; \
			reason="^FAIL: crosstalk grebe_bf setup at slow ($$under (registers [1-9][^)]*)), worst slack -[0-9.]* $$eleven";; \
		views) inputs="TILE_LIB=$(abspath $(CROSSTALK_BAD))/grebe_tile_slow.lib"; level=top; prefix=CROSSTALK_TOP; \
			reason="^FAIL: crosstalk grebe_bf setup at slow ([^ ]*/grebe_tile_slow.lib is not the build/grebe_tile/views/arcs/grebe_tile_slow.lib that sign-off's run read)";; \
		esac; \
		evidence=$(CROSSTALK_BAD)/$$case/$$report.rpt; \
		if $(MAKE) --no-print-directory crosstalk-$$level $$inputs $${prefix}_DIR=$(CROSSTALK_BAD)/$$case \
			$${prefix}_STAMP=crosstalk-selftest-$$case CROSSTALK_REPORTS=$$report \
			> $(CROSSTALK_BAD)/$$case.log 2>&1; then \
			echo "selftest: crosstalk-$$level passed on the $$case input"; failed=1; \
		elif ! tail -n 1 $$evidence 2>/dev/null | grep -q "$$reason"; then \
			tail -n 3 $(CROSSTALK_BAD)/$$case.log; \
			echo "selftest: crosstalk-$$level failed on the $$case input, but not for the reason it must"; failed=1; \
		else \
			echo "selftest: crosstalk-$$level failed on the $$case input as it must:"; tail -n 1 $$evidence; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: crosstalk-selftest"; exit 1; fi; \
	echo "PASS: crosstalk-selftest, the check failed on all $(words $(CROSSTALK_BAD_CASES)) bad inputs, each for its own reason"
