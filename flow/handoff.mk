# hand-off views of the routed slice, from the final layouts of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(TOP_BUILD)/views
HANDOFF_CORNERS := slow fast typical
HANDOFF_TOP_FINAL := $(TOP_BUILD)/final
HANDOFF_TILE_FINAL := $(BUILD)/grebe_tile/final
HANDOFF_FILES := grebe_bf.gds grebe_bf.lef $(foreach corner,$(HANDOFF_CORNERS),grebe_bf_$(corner).lib) \
	grebe_bf.v grebe_tile.v grebe_bf.spef grebe_tile.spef grebe_bf.func.sdc grebe_bf.shift.sdc

.PHONY: views
views: $(HANDOFF)/manifest.txt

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

$(HANDOFF)/grebe_bf.%.sdc: constraints/grebe_bf.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the tile's parasitics, from the extraction of its slow view
$(HANDOFF)/grebe_tile.spef: $(TILE_VIEWS)/grebe_tile_slow.spef
	@mkdir -p $(@D)
	cp $< $@

# abstract: outline, pins and the core obstructed up to the top signal layer. The writer also
# obstructs M8 and M9 whole, since the grid occupies them, which would close the supply pins
# on M9: those two obstructions are dropped.
$(HANDOFF)/grebe_bf.lef: $(HANDOFF_TOP_FINAL)/grebe_bf.def flow/common/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE_DATABASE=6_final.odb ABSTRACT_LEF=$(abspath $(HANDOFF_WORK)/grebe_bf.lef) \
		$(TOP_STAGE_ORFS) FLOW_VARIANT=final run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
		> $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	awk '/^  OBS/ { obs = 1 } /^  END/ { obs = 0; skip = 0 } \
		obs && /^    LAYER/ { skip = ($$2 == "M8" || $$2 == "M9") } !skip' $(HANDOFF_WORK)/grebe_bf.lef > $@
	@grep -q 'LAYER M7 ;' $@ && ! sed -n '/^  OBS/,/^  END/p' $@ | grep -q 'LAYER M[89] ;' \
		|| { echo "$@: obstruction not cut at M7"; rm -f $@; exit 1; }

# timing views, one corner a session, from constraints without the port drivers, which the
# model would otherwise count into every arc
$(HANDOFF_WORK)/grebe_bf.sdc: constraints/grebe_bf.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

HANDOFF_TYPICAL_LIBS = $$($(TOP_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
	$(abspath $(TILE_VIEWS)/grebe_tile_typical.lib) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

$(HANDOFF)/grebe_bf_%.lib: $(HANDOFF_TOP_FINAL)/grebe_bf.def $(HANDOFF_WORK)/grebe_bf.sdc flow/top/views.tcl
	@mkdir -p $(@D)
	FINAL_DATABASE=$(abspath $(HANDOFF_TOP_FINAL)/grebe_bf.odb) VIEW_SDC=$(abspath $(HANDOFF_WORK)/grebe_bf.sdc) \
		VIEW_LIB=$(abspath $(HANDOFF_WORK)/grebe_bf_$*.lib) \
		$(TOP_STAGE_ORFS) FLOW_VARIANT=final CORNERS=$* TYPICAL_LIB_FILES="$(HANDOFF_TYPICAL_LIBS)" \
		run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }
	cp $(HANDOFF_WORK)/grebe_bf_$*.lib $@

# the top's parasitics, from the extraction of its slow view
$(HANDOFF)/grebe_bf.spef: $(HANDOFF)/grebe_bf_slow.lib
	cp $(HANDOFF_WORK)/grebe_bf_slow.spef $@

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	{ echo "grebe_bf hand-off views"; \
	  echo "revision $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl constraints flow signoff || echo ', with local changes')"; \
	  echo "parasitics: grebe_bf.spef and grebe_tile.spef are extracted at the slow corner (SS, 0.63 V, 100 C)"; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); \
	} > $@.new
	mv $@.new $@
	cat $@
