.PHONY: clock-coupling-tile clock-coupling-top clock-coupling-selftest

# final layouts of both levels, read where the flow leaves them; the check never starts a layout run
CLOCK_COUPLING_TILE_DIR ?= $(BUILD)/grebe_tile/clock_coupling
CLOCK_COUPLING_TILE_NETLIST ?= $(TILE_FINAL_RESULTS)/6_final.v
CLOCK_COUPLING_TILE_SPEF ?= $(TILE_FINAL_RESULTS)/6_final.spef
CLOCK_COUPLING_TILE_SDC ?= $(TILE_SDC)
CLOCK_COUPLING_TOP_DIR ?= $(BUILD)/grebe_bf/clock_coupling
CLOCK_COUPLING_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
CLOCK_COUPLING_TOP_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
CLOCK_COUPLING_TOP_SDC ?= $(TOP_SDC)
CLOCK_COUPLING_CORNERS ?= slow fast
CLOCK_COUPLING_STA ?= sta
CLOCK_COUPLING_THREADS ?= 2
CLOCK_COUPLING_TIMEOUT ?= 3600
CLOCK_COUPLING_LIMITS_FILE := $(abspath $(lastword $(MAKEFILE_LIST)))

# switching factors of the coupling capacitance on clock nets, and limits; the check compares the
# values it is given with these lines and fails where they differ. Both factors bound the
# transistor-level change of the worst leaf and of the worst trunk net at SS and FF (the run record
# Clock coupling bound, section Switching factor).
CLOCK_COUPLING_LATE := 3.5
CLOCK_COUPLING_EARLY := -0.5
CLOCK_COUPLING_LIMIT := 0
CLOCK_COUPLING_UNANNOTATED := 1

# the kit's cells of a corner, as the flow reads them; the top adds the tile's views and the SRAM
clock_coupling_tile_libs = $(call liberty_cells,$(1))
clock_coupling_top_libs = $(call liberty_cells,$(1)) $(TILE_VIEW_ARCS)/grebe_tile_$(1).lib $(LIBERTY_SRAM_LIB)

# one session of the timer, as one line of shell: record stem, corner, libraries, netlist, top
# module, constraints, then either SPEF=... or SPEF_LATE=... SPEF_EARLY=...
clock_coupling_session = rm -f $(1).txt $(1).txt.part $(1)_paths.txt; \
	LIB_FILES="$(strip $(3))" NETLIST=$(abspath $(4)) TOP=$(5) SDC=$(abspath $(6)) CORNER=$(2) $(7) \
	SNAPSHOT=$(abspath $(1)).txt PATHS=$(abspath $(1))_paths.txt \
	timeout $(CLOCK_COUPLING_TIMEOUT) $(CLOCK_COUPLING_STA) -no_splash -threads $(CLOCK_COUPLING_THREADS) \
	-exit checks/clock_coupling.tcl > $(1).log 2>&1; status=$$?; \
	if ! test -f $(1).txt; then \
		grep -h '^error' $(1).txt.part 2>/dev/null || tail -n 5 $(1).log; \
		echo "FAIL: $(notdir $(1)) session ended without a record, exit $$status"; exit 1; fi;

# a level: target, folder, library function, netlist, top module, SPEF, constraints. The plain
# timing comes first, since the clock nets that the bound rewrites are those it finds.
define clock_coupling_level
	@missing=""; for file in $(4) $(6) $(7) $(foreach corner,$(CLOCK_COUPLING_CORNERS),$(call $(3),$(corner))); do \
		test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "FAIL: $(1), missing:$$missing"; exit 1; fi
	@rm -rf $(2) && mkdir -p $(2)
	@$(foreach corner,$(CLOCK_COUPLING_CORNERS),$(call clock_coupling_session,$(2)/plain_$(corner),$(corner),$(call $(3),$(corner)),$(4),$(5),$(7),SPEF=$(abspath $(6)))) \
	$(PYTHON) checks/clock_coupling.py spef --spef $(6) --snapshot $(2)/plain_$(firstword $(CLOCK_COUPLING_CORNERS)).txt \
		--late $(CLOCK_COUPLING_LATE) --early=$(CLOCK_COUPLING_EARLY) \
		--late-out $(2)/late.spef --early-out $(2)/early.spef --table $(2)/clock_nets.tsv || exit 1; \
	$(foreach corner,$(CLOCK_COUPLING_CORNERS),$(call clock_coupling_session,$(2)/bound_$(corner),$(corner),$(call $(3),$(corner)),$(4),$(5),$(7),SPEF_LATE=$(abspath $(2))/late.spef SPEF_EARLY=$(abspath $(2))/early.spef)) true
	@for corner in $(CLOCK_COUPLING_CORNERS); do \
		$(PYTHON) checks/clock_coupling.py compare --level $(5) --corner $$corner \
			--plain $(2)/plain_$$corner.txt --bound $(2)/bound_$$corner.txt --bound-paths $(2)/bound_$${corner}_paths.txt \
			--table $(2)/clock_nets.tsv --report $(2)/$$corner.rpt --stages $(2)/$${corner}_stages.tsv \
			--figures $(2)/$$corner.json --limits-file $(CLOCK_COUPLING_LIMITS_FILE) \
			--late $(CLOCK_COUPLING_LATE) --early=$(CLOCK_COUPLING_EARLY) \
			--limit $(CLOCK_COUPLING_LIMIT) --unannotated $(CLOCK_COUPLING_UNANNOTATED) || true; \
	done
	@$(PYTHON) checks/clock_coupling.py verdict --target $(1) --late $(CLOCK_COUPLING_LATE) --early=$(CLOCK_COUPLING_EARLY) \
		$(foreach corner,$(CLOCK_COUPLING_CORNERS),$(2)/$(corner).json)
endef

clock-coupling-tile:
	$(call clock_coupling_level,clock-coupling-tile,$(CLOCK_COUPLING_TILE_DIR),clock_coupling_tile_libs, \
		$(CLOCK_COUPLING_TILE_NETLIST),grebe_tile,$(CLOCK_COUPLING_TILE_SPEF),$(CLOCK_COUPLING_TILE_SDC))

clock-coupling-top:
	$(call clock_coupling_level,clock-coupling-top,$(CLOCK_COUPLING_TOP_DIR),clock_coupling_top_libs, \
		$(CLOCK_COUPLING_TOP_NETLIST),grebe_bf,$(CLOCK_COUPLING_TOP_SPEF),$(CLOCK_COUPLING_TOP_SDC))

# bad inputs, each timed on the final tile at SS in a folder of its own:
#   cut       the final SPEF without every tenth clock net's parasitics
#   truncated the final SPEF cut off in the middle of a net
#   factor    a late factor of 0 set from outside, which must fail and move the setup figure
CLOCK_COUPLING_BAD ?= $(BUILD)/checks/bad/clock_coupling
CLOCK_COUPLING_BAD_CASES := cut truncated factor

clock-coupling-selftest:
	@rm -rf $(CLOCK_COUPLING_BAD) && mkdir -p $(CLOCK_COUPLING_BAD)
	@$(MAKE) --no-print-directory clock-coupling-tile CLOCK_COUPLING_CORNERS=slow \
		CLOCK_COUPLING_TILE_DIR=$(CLOCK_COUPLING_BAD)/good > $(CLOCK_COUPLING_BAD)/good.log 2>&1; \
	test -f $(CLOCK_COUPLING_BAD)/good/slow.json || { tail -n 5 $(CLOCK_COUPLING_BAD)/good.log; \
		echo "FAIL: clock-coupling-selftest, no figures on the good input"; exit 1; }
	@$(PYTHON) checks/clock_coupling.py cut --spef $(CLOCK_COUPLING_TILE_SPEF) --snapshot $(CLOCK_COUPLING_BAD)/good/plain_slow.txt \
		--every 10 --out $(CLOCK_COUPLING_BAD)/cut.spef
	@lines=$$(wc -l < $(CLOCK_COUPLING_TILE_SPEF)); \
	awk -v stop=$$((lines / 2)) 'NR > stop && /^\*CAP/ { exit } { print }' $(CLOCK_COUPLING_TILE_SPEF) > $(CLOCK_COUPLING_BAD)/truncated.spef
	@failed=0; \
	for case in $(CLOCK_COUPLING_BAD_CASES); do \
		case $$case in \
		cut) inputs="CLOCK_COUPLING_TILE_SPEF=$(CLOCK_COUPLING_BAD)/cut.spef"; \
			reason="clock nets without parasitics";; \
		truncated) inputs="CLOCK_COUPLING_TILE_SPEF=$(CLOCK_COUPLING_BAD)/truncated.spef"; \
			reason="SPEF not read";; \
		factor) inputs="CLOCK_COUPLING_LATE=0"; \
			reason="CLOCK_COUPLING_LATE 0 differs from the committed $(CLOCK_COUPLING_LATE), the bound is kinder";; \
		esac; \
		if $(MAKE) --no-print-directory clock-coupling-tile $$inputs CLOCK_COUPLING_CORNERS=slow \
			CLOCK_COUPLING_TILE_DIR=$(CLOCK_COUPLING_BAD)/$$case > $(CLOCK_COUPLING_BAD)/$$case.log 2>&1; then \
			echo "selftest: clock-coupling-tile passed on the $$case input"; failed=1; \
		elif ! grep -q "$$reason" $(CLOCK_COUPLING_BAD)/$$case.log; then \
			tail -n 3 $(CLOCK_COUPLING_BAD)/$$case.log; \
			echo "selftest: clock-coupling-tile failed on the $$case input, but not for the reason it must"; failed=1; \
		else \
			echo "selftest: clock-coupling-tile failed on the $$case input as it must:"; \
			grep -m 1 "$$reason" $(CLOCK_COUPLING_BAD)/$$case.log; \
		fi; \
	done; \
	good=$$(sed -n 's/.*"setup": \(-*[0-9.]*\),.*/\1/p' $(CLOCK_COUPLING_BAD)/good/slow.json); \
	bad=$$(sed -n 's/.*"setup": \(-*[0-9.]*\),.*/\1/p' $(CLOCK_COUPLING_BAD)/factor/slow.json 2>/dev/null); \
	echo "selftest: setup at SS with the bound $$good ps, with a late factor of 0 $$bad ps"; \
	if [ -z "$$bad" ] || [ "$$good" = "$$bad" ]; then \
		echo "selftest: the late factor does not move the setup figure"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "FAIL: clock-coupling-selftest"; exit 1; fi; \
	echo "PASS: clock-coupling-selftest, the check failed on all three bad inputs, each for its own reason"
