# hand-off views of the routed slice, from the final layouts of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(TOP_BUILD)/views
HANDOFF_CHECKS := $(BUILD)/checks/views
HANDOFF_ARCS := $(HANDOFF_WORK)/arcs
TILE_VIEW_ARCS := $(TILE_VIEWS)/arcs
HANDOFF_CORNERS := slow fast typical
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_TOP_FINAL := $(TOP_BUILD)/final
HANDOFF_TILE_FINAL := $(BUILD)/grebe_tile/final
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_FILES := grebe_bf.gds grebe_bf.lef $(foreach corner,$(HANDOFF_CORNERS),grebe_bf_$(corner).lib) \
	grebe_bf.v grebe_tile.v $(foreach corner,$(HANDOFF_SPEF_CORNERS),grebe_bf.$(corner).spef grebe_tile.$(corner).spef) \
	grebe_bf.func.sdc grebe_bf.shift.sdc grebe_bf.pins.csv grebe_bf.power.txt

# the signed-off runs of both levels, which the power view requires to have judged these layouts
HANDOFF_SIGNOFF ?= $(firstword $(patsubst %/report.json,%,$(wildcard $(BUILD)/signoff/grebe_bf/report.json \
	$(BUILD)/signoff/grebe_bf_final/report.json)) $(BUILD)/signoff/grebe_bf)
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/grebe_tile

.PHONY: views
# the slice's timing views against static timing on its routed layout, once they are written
views: $(HANDOFF)/manifest.txt $(HANDOFF_WORK)/integration.txt $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_ARCS)/$(corner).rpt)
	@tail -qn 1 $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_ARCS)/$(corner).rpt)
	$(MAKE) --no-print-directory top-liberty-check

# layout and netlists as the final stages left them; the GDS holds the tiles already
$(HANDOFF)/grebe_bf.gds: $(HANDOFF_TOP_FINAL)/grebe_bf.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/grebe_bf.v: $(HANDOFF_TOP_FINAL)/grebe_bf.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/grebe_tile.v: $(HANDOFF_TILE_FINAL)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call stamp_rule,handoff-views,constraints/grebe_bf.func.sdc constraints/grebe_bf.shift.sdc \
	flow/common/abstract.tcl flow/top/views.tcl flow/common/view_session.tcl flow/top/handoff_sdc.tcl))
$(eval $(call stamp_rule,handoff-checks,checks/pin_plan.py checks/lef_layout.py flow/common/power_view.py \
	signoff/grebe_bf.limits.toml))

# constraints of each mode as the timer holds them once read on the final layout at SS
$(HANDOFF)/grebe_bf.%.sdc: $(HANDOFF_TOP_FINAL)/grebe_bf.def $(call stamp,handoff-views)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	FINAL_DATABASE=$(abspath $(HANDOFF_TOP_FINAL)/grebe_bf.odb) MODE_SDC=$(CURDIR)/constraints/grebe_bf.$*.sdc \
		OUT_SDC=$(abspath $(HANDOFF_WORK)/grebe_bf.$*.sdc) \
		$(TOP_STAGE_ORFS) FLOW_VARIANT=final CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/top/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep -q '^create_clock' $(HANDOFF_WORK)/grebe_bf.$*.sdc && ! grep -q 'at_mean_arrival\|/opt/' $(HANDOFF_WORK)/grebe_bf.$*.sdc \
		|| { echo "FAIL: $(HANDOFF_WORK)/grebe_bf.$*.sdc is not self-contained"; exit 1; }
	cp $(HANDOFF_WORK)/grebe_bf.$*.sdc $@

# the tile's parasitics, from the extraction of each corner's timing view
$(HANDOFF)/grebe_tile.%.spef: $(TILE_VIEWS)/grebe_tile_%.spef
	@mkdir -p $(@D)
	cp $< $@

# abstract: outline, pins and the core obstructed up to M8, which carries the slice's own mesh.
# The writer also obstructs M9 whole, which would close the supply pins there, so that one
# obstruction is dropped: M9 holds nothing but those pins.
$(HANDOFF)/grebe_bf.lef: $(HANDOFF_TOP_FINAL)/grebe_bf.def $(call stamp,handoff-views)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE_DATABASE=6_final.odb ABSTRACT_LEF=$(abspath $(HANDOFF_WORK)/grebe_bf.lef) \
		$(TOP_STAGE_ORFS) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
		> $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	awk '/^  OBS/ { obs = 1 } /^  END/ { obs = 0; skip = 0 } \
		obs && /^    LAYER/ { skip = ($$2 == "M9") } !skip' $(HANDOFF_WORK)/grebe_bf.lef > $@
	@sed -n '/^  OBS/,/^  END/p' $@ | grep -q 'LAYER M8 ;' && ! sed -n '/^  OBS/,/^  END/p' $@ | grep -q 'LAYER M9 ;' \
		|| { echo "$@: obstruction not cut at M8"; rm -f $@; exit 1; }

# timing views, one corner a session, from constraints without the port drivers, which the
# model would otherwise count into every arc
$(HANDOFF_WORK)/grebe_bf.sdc: $(call stamp,handoff-views)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/grebe_bf.func.sdc > $@

HANDOFF_TYPICAL_LIBS = $$($(TOP_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
	$(abspath $(TILE_TYPICAL_LIB)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

$(HANDOFF_WORK)/grebe_bf_%.lib: $(HANDOFF_TOP_FINAL)/grebe_bf.def $(HANDOFF_WORK)/grebe_bf.sdc $(call stamp,handoff-views)
	@mkdir -p $(@D)
	FINAL_DATABASE=$(abspath $(HANDOFF_TOP_FINAL)/grebe_bf.odb) VIEW_SDC=$(abspath $(HANDOFF_WORK)/grebe_bf.sdc) \
		VIEW_LIB=$(abspath $@) \
		$(TOP_STAGE_ORFS) FLOW_VARIANT=final CORNERS=$* TYPICAL_LIB_FILES="$(HANDOFF_TYPICAL_LIBS)" \
		run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }

# The view writer forms each input's setup and hold from the paths that its own search finds,
# and that search leaves out arcs between two outputs of one cell (the kit's full adders time
# SN from CON). Its timer also reads some early gate arcs shorter than the open static timer.
# Static timing of the routed level, in the same libraries, parasitics and constraints, is
# measured at every column of each table, at the midpoints between columns and at the
# transitions and loads that the constraints of both modes set at the view's ports, in four
# sessions a corner, and each table is moved to bound both timers: check tables and late
# clock-to-output tables take the larger value, early ones the smaller. arcs/CORNER.rpt lists
# the moved tables. The slice's hand-off views are the corrected ones. The tile's views, which
# the top's flow reads, are corrected the same way into arcs/grebe_tile_CORNER.lib, which the
# tile's Liberty check reads.
HANDOFF_ARC_CHUNKS := 0 1 2 3
HANDOFF_STA ?= sta
HANDOFF_ARC_TIMEOUT ?= 1800
handoff_upper = $(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYPICAL))
# the flow's command that prints the libraries of a level's view sessions
HANDOFF_LIBS_ORFS = $(TOP_STAGE_ORFS) FLOW_VARIANT=final TYPICAL_LIB_FILES="$(HANDOFF_TYPICAL_LIBS)"
TILE_ARC_LIBS_ORFS = $(TILE_FINAL_ORFS)

HANDOFF_ARC_MODES := func shift
handoff_arc_constraints = $(foreach mode,$(HANDOFF_ARC_MODES),$(1)/$(2).$(mode).constraints)

$(eval $(call stamp_rule,handoff-arcs,flow/common/view_arcs.py flow/common/view_arcs.tcl))

# the written view of a corner alone in a wrapper, which reads each mode's constraints with
# their drivers: arcs folder, corner, written view, variable of the libraries' command, level
define view_arc_wrapper
$(1)/$(2).wrapper.v: $(3) $(call stamp,handoff-arcs)
	@mkdir -p $(1)
	$(PYTHON) flow/common/view_arcs.py wrapper --liberty $(3) --out $$@
endef

# the same, and the mode
define view_arc_constraints
$(1)/$(2).$(6).constraints: $(1)/$(2).wrapper.v constraints/$(5).$(6).sdc $(3) $(call stamp,handoff-arcs)
	LIB_FILES="$$$$($$($(4)) print-$(call handoff_upper,$(2))_LIB_FILES \
			| sed -n 's/^$(call handoff_upper,$(2))_LIB_FILES: //p') $(abspath $(3))" \
		NETLISTS=$(abspath $(1)/$(2).wrapper.v) TOP=$(5)_view SDC=$(CURDIR)/constraints/$(5).$(6).sdc \
		CONSTRAINTS_OUT=$$@.new \
		timeout $(HANDOFF_ARC_TIMEOUT) $(HANDOFF_STA) -no_splash -threads 1 -exit flow/common/view_arcs.tcl \
		> $(1)/$(2).$(6).constraints.log 2>&1 || { rm -f $$@.new; tail -5 $(1)/$(2).$(6).constraints.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_arc_wrapper,$(HANDOFF_ARCS),$(corner),$(HANDOFF_WORK)/grebe_bf_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_ARC_MODES),$(eval $(call view_arc_constraints,$(HANDOFF_ARCS),$(corner),$(HANDOFF_WORK)/grebe_bf_$(corner).lib,HANDOFF_LIBS_ORFS,grebe_bf,$(mode)))))
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call view_arc_wrapper,$(TILE_VIEW_ARCS),$(corner),$(TILE_VIEWS)/grebe_tile_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_ARC_MODES),$(eval $(call view_arc_constraints,$(TILE_VIEW_ARCS),$(corner),$(TILE_VIEWS)/grebe_tile_$(corner).lib,TILE_ARC_LIBS_ORFS,grebe_tile,$(mode)))))

$(HANDOFF_ARCS)/%.points: $(HANDOFF_WORK)/grebe_bf_%.lib $(call handoff_arc_constraints,$(HANDOFF_ARCS),%) $(call stamp,handoff-arcs)
	@mkdir -p $(@D)
	$(PYTHON) flow/common/view_arcs.py points --liberty $< \
		--constraints $(call handoff_arc_constraints,$(HANDOFF_ARCS),$*) --out $@

$(TILE_VIEW_ARCS)/%.points: $(TILE_VIEWS)/grebe_tile_%.lib $(call handoff_arc_constraints,$(TILE_VIEW_ARCS),%) $(call stamp,handoff-arcs)
	@mkdir -p $(@D)
	$(PYTHON) flow/common/view_arcs.py points --liberty $< \
		--constraints $(call handoff_arc_constraints,$(TILE_VIEW_ARCS),$*) --out $@

# one session: arcs folder, corner, chunk, written view, variable of the libraries' command,
# netlist, top module, parasitics, constraints
define view_arc_chunk
$(1)/$(2).$(3).txt: $(1)/$(2).points $(4) $(call stamp,handoff-arcs)
	awk 'NR % $(words $(HANDOFF_ARC_CHUNKS)) == $(3)' $$< > $(1)/$(2).$(3).points
	LIB_FILES="$$$$($$($(5)) print-$(call handoff_upper,$(2))_LIB_FILES \
			| sed -n 's/^$(call handoff_upper,$(2))_LIB_FILES: //p')" \
		NETLISTS=$(abspath $(6)) TOP=$(7) SPEF=$(abspath $(8)) SDC=$(abspath $(9)) \
		POINTS=$(1)/$(2).$(3).points OUT=$$@.new \
		timeout $(HANDOFF_ARC_TIMEOUT) $(HANDOFF_STA) -no_splash -threads 1 -exit flow/common/view_arcs.tcl \
		> $(1)/$(2).$(3).log 2>&1 || { rm -f $$@.new; tail -5 $(1)/$(2).$(3).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach chunk,$(HANDOFF_ARC_CHUNKS),$(eval $(call view_arc_chunk,$(HANDOFF_ARCS),$(corner),$(chunk),$(HANDOFF_WORK)/grebe_bf_$(corner).lib,HANDOFF_LIBS_ORFS,$(HANDOFF_TOP_FINAL)/grebe_bf.v,grebe_bf,$(HANDOFF_WORK)/grebe_bf_$(corner).spef,$(HANDOFF_WORK)/grebe_bf.sdc))))
$(foreach corner,$(TILE_VIEW_CORNERS),$(foreach chunk,$(HANDOFF_ARC_CHUNKS),$(eval $(call view_arc_chunk,$(TILE_VIEW_ARCS),$(corner),$(chunk),$(TILE_VIEWS)/grebe_tile_$(corner).lib,TILE_ARC_LIBS_ORFS,$(HANDOFF_TILE_FINAL)/final.v,grebe_tile,$(TILE_VIEWS)/grebe_tile_$(corner).spef,$(TILE_VIEWS)/grebe_tile.sdc))))

# the chunks of a corner as one file, then the corrected view and its report
view_arc_merge = { for chunk in $(HANDOFF_ARC_CHUNKS); do grep -v '^end ' $(1)/$(2).$$chunk.txt; done; \
	  echo "end $$(cat $(foreach chunk,$(HANDOFF_ARC_CHUNKS),$(1)/$(2).$(chunk).txt) | \
		awk '$$1 == "end" { total += $$2 } END { print total + 0 }')"; } > $(1)/$(2).txt

$(HANDOFF)/grebe_bf_%.lib: $(HANDOFF_WORK)/grebe_bf_%.lib $(foreach chunk,$(HANDOFF_ARC_CHUNKS),$(HANDOFF_ARCS)/%.$(chunk).txt)
	@mkdir -p $(@D)
	$(call view_arc_merge,$(HANDOFF_ARCS),$*)
	$(PYTHON) flow/common/view_arcs.py correct --liberty $< --measured $(HANDOFF_ARCS)/$*.txt \
		--constraints $(call handoff_arc_constraints,$(HANDOFF_ARCS),$*) --out $@.new --report $(HANDOFF_ARCS)/$*.rpt
	mv $@.new $@

$(TILE_VIEW_ARCS)/%.rpt: $(TILE_VIEWS)/grebe_tile_%.lib $(foreach chunk,$(HANDOFF_ARC_CHUNKS),$(TILE_VIEW_ARCS)/%.$(chunk).txt)
	$(call view_arc_merge,$(TILE_VIEW_ARCS),$*)
	$(PYTHON) flow/common/view_arcs.py correct --liberty $< --measured $(TILE_VIEW_ARCS)/$*.txt \
		--constraints $(call handoff_arc_constraints,$(TILE_VIEW_ARCS),$*) --out $(TILE_VIEW_ARCS)/grebe_tile_$*.lib --report $@.new
	mv $@.new $@

$(TILE_VIEW_ARCS)/grebe_tile_%.lib: $(TILE_VIEW_ARCS)/%.rpt
	@test -f $@

# the tile's corrected views, which the top's flow, its sign-off and its checks read; run in
# parallel here, once the written views stand: the four sessions of each of the three corners at
# once, since the top's flow waits for them. A written view that changed is measured again.
.PHONY: tile-view-arcs
HANDOFF_ARC_JOBS ?= 4
TILE_ARC_JOBS ?= 12
tile-view-arcs:
	@$(call liberty_missing,$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/grebe_tile_$(corner).lib),tile-view-arcs)
	$(MAKE) --no-print-directory -j$(TILE_ARC_JOBS) $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_ARCS)/$(corner).rpt)
	@tail -qn 1 $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEW_ARCS)/$(corner).rpt)

# the top's parasitics, written by the session of the same corner's timing view
$(HANDOFF)/grebe_bf.%.spef: $(HANDOFF_WORK)/grebe_bf_%.lib
	cp $(HANDOFF_WORK)/grebe_bf_$*.spef $@

# the views' own checks. A view that fails one takes the manifest with it, so that no
# manifest stands beside views that it does not describe.

# pin plan from the final DEF, written only when the pins keep the hub's order
$(HANDOFF)/grebe_bf.pins.csv: $(HANDOFF_TOP_FINAL)/grebe_bf.def $(call stamp,handoff-checks)
	@mkdir -p $(@D)
	$(PYTHON) checks/pin_plan.py --def $< --out $@.new || { rm -f $(HANDOFF)/manifest.txt; exit 1; }
	mv $@.new $@

# power of the signed-off workload by group, with the SRAM estimate
$(HANDOFF)/grebe_bf.power.txt: $(call stamp,handoff-checks) \
		$(wildcard $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_TILE_SIGNOFF)/report.json) \
		$(HANDOFF_TOP_FINAL)/grebe_bf.def $(HANDOFF_TILE_FINAL)/grebe_tile.def
	@mkdir -p $(@D)
	$(PYTHON) flow/common/power_view.py --run $(HANDOFF_SIGNOFF) --tile-run $(HANDOFF_TILE_SIGNOFF) \
		--limits signoff/grebe_bf.limits.toml --def $(HANDOFF_TOP_FINAL)/grebe_bf.def \
		--tile-def $(HANDOFF_TILE_FINAL)/grebe_tile.def --out $@.new || { rm -f $(HANDOFF)/manifest.txt; exit 1; }
	mv $@.new $@

# abstract against the layout: outline, pins and supply pins in the DEF and the GDS
$(HANDOFF_CHECKS)/lef_layout.pass: $(HANDOFF)/grebe_bf.lef $(HANDOFF)/grebe_bf.gds $(HANDOFF_TOP_FINAL)/grebe_bf.def \
		$(call stamp,handoff-checks)
	@mkdir -p $(@D)
	@rm -f $@
	@test -n "$(PYTHON_EXE)" || { echo "FAIL: no PYTHON_EXE with the klayout module"; exit 1; }
	$(PYTHON_EXE) checks/lef_layout.py --lef $(HANDOFF)/grebe_bf.lef --gds $(HANDOFF)/grebe_bf.gds \
		--def $(HANDOFF_TOP_FINAL)/grebe_bf.def --layer-map $(HANDOFF_LAYER_MAP) || { rm -f $(HANDOFF)/manifest.txt; exit 1; }
	touch $@

# manifest: revision, what each view is, checksums. Parasitics and Liberty are described from
# the files themselves, and files that are no longer views are removed.
handoff_cap = $$(awk '$$1 == "*D_NET" { total += $$3 } END { printf "%.3f", total }' $(HANDOFF)/$(1))
handoff_nominal = $$(sed -n 's/^ *nom_$(2) *: *\([0-9.]*\).*/\1/p' $(HANDOFF)/$(1))
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_fast := FF
HANDOFF_CORNER_typical := TT

HANDOFF_NOTE_grebe_bf.gds := layout, with the tiles merged and the SRAMs as abstract views
HANDOFF_NOTE_grebe_bf.lef := abstract: outline, pins, obstruction to M8, supply pins on M9
HANDOFF_NOTE_grebe_bf.v := final netlist of the slice, tiles and SRAMs as cells
HANDOFF_NOTE_grebe_tile.v := final netlist of the tile
HANDOFF_NOTE_grebe_bf.func.sdc := constraints of the functional mode
HANDOFF_NOTE_grebe_bf.shift.sdc := constraints of the scan shift mode
HANDOFF_NOTE_grebe_bf.pins.csv := pin plan from the final DEF, checked against the hub order
HANDOFF_NOTE_grebe_bf.power.txt := power of the signed-off workload by group, with an estimate of 3.5 mW for each SRAM

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_CHECKS)/lef_layout.pass
	@for file in $$(ls $(HANDOFF)); do case " $(HANDOFF_FILES) manifest.txt " in *" $$file "*) ;; \
		*) echo "removing $(HANDOFF)/$$file, which is no view"; rm -f $(HANDOFF)/$$file ;; esac; done
	{ echo "grebe_bf hand-off views"; \
	  echo "revision $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl constraints flow signoff || echo ', with local changes')"; \
	  echo; \
	  $(foreach file,$(filter %.gds %.lef %.v,$(HANDOFF_FILES)),echo "$(file): $(HANDOFF_NOTE_$(file))";) \
	  $(foreach corner,$(HANDOFF_CORNERS),echo "grebe_bf_$(corner).lib: timing model at $(HANDOFF_CORNER_$(corner)), \
		$(call handoff_nominal,grebe_bf_$(corner).lib,voltage) V, $(call handoff_nominal,grebe_bf_$(corner).lib,temperature) C, \
		bounding static timing of the layout, $$(sed -n 's/.*: \([0-9]* of [0-9]* input check tables raised\) .*; \([0-9]* of [0-9]* late output tables raised and [0-9]* of [0-9]* early output tables lowered\)$$/\1, \2/p' \
		$(HANDOFF_ARCS)/$(corner).rpt)";) \
	  for level in grebe_bf grebe_tile; do \
	    slow=$(call handoff_cap,$$level.slow.spef); fast=$(call handoff_cap,$$level.fast.spef); \
	    echo "$$level.slow.spef: parasitics of $$level, extracted in the SS timing view's session, $$slow pF of wire"; \
	    if [ "$$slow" = "$$fast" ]; then \
	      echo "$$level.fast.spef: parasitics of $$level, extracted in the FF timing view's session with the kit's only extraction rules, so the same RC as at SS ($$fast pF), not a minimum-RC extraction"; \
	    else echo "$$level.fast.spef: parasitics of $$level, extracted in the FF timing view's session, $$fast pF of wire"; fi; \
	  done; \
	  $(foreach file,$(filter %.sdc %.csv %.txt,$(HANDOFF_FILES)),echo "$(file): $(HANDOFF_NOTE_$(file))";) \
	  echo; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); \
	} > $@.new
	mv $@.new $@
	cat $@

# each check of the views once on a bad input, where it must fail
HANDOFF_BAD := $(BUILD)/checks/bad/views
HANDOFF_SELFTEST_DEF ?= $(HANDOFF_TOP_FINAL)/grebe_bf.def
HANDOFF_SELFTEST_LEF ?= $(HANDOFF)/grebe_bf.lef
HANDOFF_SELFTEST_GDS ?= $(HANDOFF)/grebe_bf.gds

handoff_expect_fail = $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; grep '^FAIL' $(HANDOFF_BAD)/$(1).log | head -n 3; \
	if [ $$status -ne 0 ] && grep -q '^FAIL:' $(HANDOFF_BAD)/$(1).log; then echo "PASS: $(1) failed on its bad input"; \
	else echo "FAIL: $(1) passed on a bad input"; exit 1; fi

.PHONY: pin-plan-selftest lef-check-selftest power-view-selftest views-selftest

pin-plan-selftest: checks/pin_plan.py
	@mkdir -p $(HANDOFF_BAD)
	@test -f $(HANDOFF_SELFTEST_DEF) || { echo "FAIL: no final DEF at $(HANDOFF_SELFTEST_DEF)"; exit 1; }
	$(PYTHON) checks/pin_plan.py --def $(HANDOFF_SELFTEST_DEF) --swap-lanes 5 6 --out $(HANDOFF_BAD)/swapped_lanes.def
	@$(call handoff_expect_fail,pin-plan,$(PYTHON) checks/pin_plan.py --def $(HANDOFF_BAD)/swapped_lanes.def)

lef-check-selftest: checks/lef_layout.py
	@mkdir -p $(HANDOFF_BAD)
	@test -f $(HANDOFF_SELFTEST_LEF) -a -f $(HANDOFF_SELFTEST_GDS) -a -f $(HANDOFF_SELFTEST_DEF) \
		|| { echo "FAIL: LEF, GDS or DEF missing"; exit 1; }
	$(PYTHON) checks/lef_layout.py --lef $(HANDOFF_SELFTEST_LEF) --pin 'in_data[40]' --move 0.096 --out $(HANDOFF_BAD)/moved_pin.lef
	$(PYTHON) checks/lef_layout.py --lef $(HANDOFF_SELFTEST_LEF) --pin out_valid --layer M3 --out $(HANDOFF_BAD)/pin_layer.lef
	@for case in moved_pin pin_layer; do \
		$(call handoff_expect_fail,lef-check-$$case,$(PYTHON_EXE) checks/lef_layout.py --lef $(HANDOFF_BAD)/$$case.lef \
			--gds $(HANDOFF_SELFTEST_GDS) --def $(HANDOFF_SELFTEST_DEF) --layer-map $(HANDOFF_LAYER_MAP)); \
	done

# the instance table of the sign-off run without one SRAM
power-view-selftest: flow/common/power_view.py
	@mkdir -p $(HANDOFF_BAD)/power_run/power
	@test -f $(HANDOFF_SIGNOFF)/report.json || { echo "FAIL: no sign-off run at $(HANDOFF_SIGNOFF)"; exit 1; }
	cp $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_BAD)/power_run/
	grep -v '^u_port3\.u_sram_odd\.u_macro' $(HANDOFF_SIGNOFF)/power/instances.tsv > $(HANDOFF_BAD)/power_run/power/instances.tsv
	@$(call handoff_expect_fail,power-view,$(PYTHON) flow/common/power_view.py --run $(HANDOFF_BAD)/power_run \
		--tile-run $(HANDOFF_TILE_SIGNOFF) --limits signoff/grebe_bf.limits.toml --def $(HANDOFF_TOP_FINAL)/grebe_bf.def \
		--tile-def $(HANDOFF_TILE_FINAL)/grebe_tile.def --out $(HANDOFF_BAD)/power.txt)

views-selftest: pin-plan-selftest lef-check-selftest power-view-selftest

# figures for the integration notes: the clock as the timing views carry it, and the settling
# window of scan_en from flat timing of both final netlists in shift mode, at SS and FF
$(eval $(call stamp_rule,handoff-figures,flow/top/scan_enable_timing.tcl flow/common/flat_load.tcl flow/common/integration_figures.py \
	constraints/grebe_bf.shift.sdc))

$(HANDOFF_WORK)/scan_enable_%.rpt: $(HANDOFF)/grebe_bf.v $(HANDOFF)/grebe_tile.v $(HANDOFF)/grebe_bf.%.spef \
		$(HANDOFF)/grebe_tile.%.spef $(call stamp,handoff-figures)
	@mkdir -p $(@D)
	LIB_FILES="$(if $(filter slow,$*),$(CHECK_SLOW_LIBS),$(CHECK_FAST_LIBS)) $(CHECK_SRAM_LIB)" CORNER=$* \
		TOP_NETLIST=$(HANDOFF)/grebe_bf.v TILE_NETLIST=$(HANDOFF)/grebe_tile.v \
		TOP_SPEF=$(HANDOFF)/grebe_bf.$*.spef TILE_SPEF=$(HANDOFF)/grebe_tile.$*.spef \
		TILE_INSTANCES="$(FLAT_TILE_INSTANCES)" SDC=constraints/grebe_bf.shift.sdc REPORT=$(abspath $@).new \
		$(CHECK_PNR) flow/top/scan_enable_timing.tcl > $(HANDOFF_WORK)/scan_enable_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/scan_enable_$*.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_WORK)/integration.txt: $(foreach corner,slow typical fast,$(HANDOFF)/grebe_bf_$(corner).lib \
		$(TILE_VIEWS)/grebe_tile_$(corner).lib) $(foreach corner,slow fast,$(HANDOFF_WORK)/scan_enable_$(corner).rpt)
	$(PYTHON) flow/common/integration_figures.py \
		--lib $(foreach corner,slow typical fast,$(HANDOFF)/grebe_bf_$(corner).lib) \
		--tile-report $(foreach corner,slow typical fast,$(TILE_VIEWS)/grebe_tile_$(corner).rpt) \
		--scan-enable $(foreach corner,slow fast,$(HANDOFF_WORK)/scan_enable_$(corner).rpt) \
		--revision $$(git rev-parse HEAD) --out $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# integration notes, written from the reports of the release build into doc/integration.rst, which
# is committed. The reports are read where the build left them and are never prerequisites, so
# that no layout or view run starts from here.
RELEASE := 1.4
NOTES := doc/integration.rst
NOTES_TEMPLATE := doc/integration.rst.in
NOTES_SCRIPT := flow/common/integration_notes.py
NOTES_SOURCE ?= $(BUILD)
NOTES_DIR ?= $(BUILD)/notes
NOTES_BAD := $(BUILD)/checks/bad/notes
integration_notes = $(PYTHON) $(NOTES_SCRIPT) --build $(1) --template $(NOTES_TEMPLATE) --release $(RELEASE) --out $(2)

.PHONY: integration-notes integration-notes-check integration-notes-selftest

integration-notes:
	@mkdir -p $(NOTES_DIR)
	$(call integration_notes,$(NOTES_SOURCE),$(NOTES_DIR)/integration.rst)
	cp $(NOTES_DIR)/integration.rst $(NOTES)

# the committed notes against what the build gives
integration-notes-check:
	@mkdir -p $(NOTES_DIR)
	@rm -f $(NOTES_DIR)/integration.rst $(NOTES_DIR)/integration.diff
	@$(call integration_notes,$(NOTES_SOURCE),$(NOTES_DIR)/integration.rst) > $(NOTES_DIR)/notes.log 2>&1; status=$$?; \
		cat $(NOTES_DIR)/notes.log; \
		if [ $$status -ne 0 ] || ! test -s $(NOTES_DIR)/integration.rst; then \
			echo "FAIL: integration-notes-check, no notes could be written from $(NOTES_SOURCE)"; exit 1; fi
	@if diff -u $(NOTES) $(NOTES_DIR)/integration.rst > $(NOTES_DIR)/integration.diff; then \
		echo "PASS: integration-notes-check, $(NOTES) is what $(NOTES_SOURCE) gives"; \
	else head -n 60 $(NOTES_DIR)/integration.diff; \
		echo "FAIL: integration-notes-check, $(NOTES) differs from what $(NOTES_SOURCE) gives ($(NOTES_DIR)/integration.diff); run make integration-notes and commit the notes"; \
		exit 1; fi

# bad inputs, each a copy of the reports that the notes read, compared with the notes that an
# unchanged copy gives, so that the self-test does not depend on the committed notes:
#   copy      unchanged, which must pass, so that each failure below has a cause of its own
#   figure    the flat setup slack set to 0.7 ps, which must fail on the difference
#   missing   the top's coupled setup report removed, which must fail on the missing report
#   unparsed  the power view's total line cut short, which must fail on the line it cannot parse
#   corner    the tile's power stated at TT, which must fail on the two levels' power corners
NOTES_SELFTEST_CASES := copy figure missing unparsed corner
notes_bad_figure = sed -i 's/^\(flat-timing setup .* worst slack \)[0-9.]* ps/\10.7 ps/' $(1)/checks/flat/setup.log
notes_bad_missing = rm $(1)/grebe_bf/crosstalk/setup_slow.rpt
notes_bad_unparsed = sed -i 's/^total .*/total/' $(1)/handoff/grebe_bf.power.txt
notes_bad_corner = sed -i 's/, corner SS"/, corner TT"/' $(1)/signoff/grebe_tile/report.json
NOTES_EXPECT_copy := ^PASS: integration-notes-check
NOTES_EXPECT_figure := ^+.*+0\.7 ps of
NOTES_EXPECT_missing := ^FAIL: integration notes, missing report .*/grebe_bf/crosstalk/setup_slow\.rpt
NOTES_EXPECT_unparsed := ^FAIL: integration notes, cannot parse .*/handoff/grebe_bf\.power\.txt
NOTES_EXPECT_corner := ^FAIL: integration notes, the two levels. power was computed at different corners

notes_copy = rm -rf $(2) && mkdir -p $(2) && for file in $(1); do \
		test -f $(NOTES_SOURCE)/$$file || { echo "FAIL: integration-notes-selftest, missing $(NOTES_SOURCE)/$$file"; exit 1; }; \
		mkdir -p $(2)/$$(dirname $$file) && cp $(NOTES_SOURCE)/$$file $(2)/$$file || exit 1; \
	done

integration-notes-selftest:
	@inputs=$$($(PYTHON) $(NOTES_SCRIPT) --build $(NOTES_SOURCE) --list-inputs) || exit 1; \
	$(call notes_copy,$$inputs,$(NOTES_BAD)/reference); \
	$(call integration_notes,$(NOTES_BAD)/reference,$(NOTES_BAD)/reference.rst) > $(NOTES_BAD)/reference.log 2>&1 \
		|| { cat $(NOTES_BAD)/reference.log; echo "FAIL: integration-notes-selftest, no notes from the unchanged reports"; exit 1; }; \
	for case in $(NOTES_SELFTEST_CASES); do \
		bad=$(NOTES_BAD)/$$case; \
		$(call notes_copy,$$inputs,$$bad/build); \
		case $$case in \
			figure) $(call notes_bad_figure,$$bad/build) ;; \
			missing) $(call notes_bad_missing,$$bad/build) ;; \
			unparsed) $(call notes_bad_unparsed,$$bad/build) ;; \
			corner) $(call notes_bad_corner,$$bad/build) ;; \
		esac; \
		$(MAKE) --no-print-directory integration-notes-check NOTES=$(NOTES_BAD)/reference.rst NOTES_SOURCE=$$bad/build \
			NOTES_DIR=$$bad/notes > $$bad/check.log 2>&1; \
		status=$$?; \
		if [ $$case = copy ] && [ $$status -ne 0 ]; then tail -n 5 $$bad/check.log; \
			echo "FAIL: integration-notes-selftest, the check failed on an unchanged copy"; exit 1; \
		elif [ $$case != copy ] && [ $$status -eq 0 ]; then \
			echo "FAIL: integration-notes-selftest, the check passed on the $$case case"; exit 1; fi; \
		case $$case in \
			copy) expect='$(NOTES_EXPECT_copy)' ;; figure) expect='$(NOTES_EXPECT_figure)' ;; \
			missing) expect='$(NOTES_EXPECT_missing)' ;; unparsed) expect='$(NOTES_EXPECT_unparsed)' ;; \
			corner) expect='$(NOTES_EXPECT_corner)' ;; \
		esac; \
		if ! grep -q "$$expect" $$bad/check.log; then tail -n 5 $$bad/check.log; \
			echo "FAIL: integration-notes-selftest, the $$case case did not end for its own reason"; exit 1; fi; \
		grep "$$expect" $$bad/check.log | grep -v '^PASS' | head -n 1; grep '^\(PASS\|FAIL\): integration-notes-check' $$bad/check.log; \
		echo "selftest: integration-notes-check ended as expected on the $$case case"; \
	done; \
	echo "PASS: integration-notes-selftest, the check failed on a changed figure, a missing report, an unparsed line and a power corner that differs between the levels"
