.PHONY: tile-liberty-check top-liberty-check liberty-check-selftest

# views, routed netlists and parasitics of both levels; inputs made by the flow are never
# prerequisites, so the check cannot start a layout run
LIBERTY_DIR ?= $(BUILD)/checks/liberty
LIBERTY_BAD ?= $(BUILD)/checks/bad/liberty
LIBERTY_TILE_VIEWS ?= $(BUILD)/grebe_tile/views/arcs
LIBERTY_TILE_RAW ?= $(BUILD)/grebe_tile/views
LIBERTY_TILE_NETLIST ?= $(BUILD)/grebe_tile/final/final.v
LIBERTY_TILE_SPEFS ?= $(BUILD)/grebe_tile/views
LIBERTY_TILE_SDC ?= constraints/grebe_tile.func.sdc
LIBERTY_TILE_MODE_SDCS ?= constraints/grebe_tile.func.sdc constraints/grebe_tile.shift.sdc
LIBERTY_TOP_VIEWS ?= $(BUILD)/handoff
LIBERTY_TOP_RAW ?= $(BUILD)/grebe_bf/views
LIBERTY_TOP_NETLIST ?= $(BUILD)/grebe_bf/final/grebe_bf.v
LIBERTY_TOP_SPEFS ?= $(BUILD)/grebe_bf/views
LIBERTY_TOP_SDC ?= constraints/grebe_bf.func.sdc
LIBERTY_TOP_MODE_SDCS ?= constraints/grebe_bf.func.sdc constraints/grebe_bf.shift.sdc
LIBERTY_SUBBLOCK_VIEWS ?= $(BUILD)/grebe_tile/views
LIBERTY_TILE_CORNERS ?= slow fast typical
LIBERTY_TOP_CORNERS ?= slow fast typical

# one port of each class, as port:class
LIBERTY_TILE_PORTS ?= rd_data_even[0]:read_data seq_run:sequencer ring_in_data[0]:ring ring_out_data[0]:ring \
	part_data[0]:partial scan_in[0]:scan scan_out[0]:scan
LIBERTY_TOP_PORTS ?= in_data[0]:sample in_tag[0]:tag_handshake in_valid:tag_handshake in_ready:tag_handshake \
	out_ready:tag_handshake out_data[0]:scanline out_valid:scanline scan_in[0]:scan scan_out[0]:scan

LIBERTY_STA ?= sta
LIBERTY_THREADS ?= 2
LIBERTY_TIMEOUT ?= 1800

# the kit's cell libraries of a corner, the set the flow reads
LIBERTY_KIT ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SRAM_LIB ?= $(LIBERTY_KIT)/fakeram7_64x256.lib
liberty_process = $(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))
liberty_cells = $(foreach flavour,LVT RVT SLVT,$(foreach process,$(call liberty_process,$(1)), \
	$(LIBERTY_KIT)/asap7sc7p5t_SEQ_$(flavour)_$(process)_nldm_220123.lib \
	$(LIBERTY_KIT)/asap7sc7p5t_INVBUF_$(flavour)_$(process)_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(LIBERTY_KIT)/asap7sc7p5t_$(group)_$(flavour)_$(process)_nldm_211120.lib.gz)))

# one session: values file stem, libraries, netlists, top module, parasitics, sdc, samples
liberty_session = LIB_FILES="$(strip $(2))" NETLISTS="$(strip $(3))" TOP=$(strip $(4)) SPEF="$(strip $(5))" \
	SDC=$(strip $(6)) SAMPLES=$(strip $(7)) VALUES=$(1).txt \
	timeout $(LIBERTY_TIMEOUT) $(LIBERTY_STA) -no_splash -threads $(LIBERTY_THREADS) -exit checks/liberty_arcs.tcl \
	> $(1).log 2>&1 || { echo "FAIL: $(notdir $(1)) session, exit $$?"; tail -n 5 $(1).log; };

# the transitions and loads that each mode's constraints set at the ports of the checked view,
# read with their drivers: files stem, libraries, wrapper netlist, wrapper module, constraints
liberty_constraints = $(foreach sdc,$(5),LIB_FILES="$(strip $(2))" NETLIST=$(strip $(3)) TOP=$(strip $(4)) SDC=$(sdc) \
	OUT=$(1).$(basename $(notdir $(sdc))).constraints \
	timeout $(LIBERTY_TIMEOUT) $(LIBERTY_STA) -no_splash -threads 1 -exit checks/liberty_constraints.tcl \
	> $(1).$(basename $(notdir $(sdc))).log 2>&1 || { echo "FAIL: $(notdir $(1)) constraints session of $(sdc), exit $$?"; \
	tail -n 5 $(1).$(basename $(notdir $(sdc))).log; exit 1; };)
liberty_constraint_files = $(foreach sdc,$(2),$(1).$(basename $(notdir $(sdc))).constraints)

# sample points of a level's ports, from the checked view of one corner, and the kind of each
liberty_samples = $(PYTHON) checks/liberty_arcs.py samples --liberty $(1) --ports "$(strip $(2))" \
	--constraints $(strip $(4)) --out $(3).samples --kinds $(3).kinds || exit 1;

liberty_missing = missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL: $(2), missing:$$missing"; exit 1; fi

# the views are written without port drivers, so the check reads the constraints the same way
$(LIBERTY_DIR)/grebe_tile.sdc: $(LIBERTY_TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LIBERTY_DIR)/grebe_bf.sdc: $(LIBERTY_TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

LIBERTY_TILE_INPUTS = $(LIBERTY_TILE_NETLIST) $(LIBERTY_TILE_SDC) $(LIBERTY_TILE_MODE_SDCS) $(foreach corner,$(LIBERTY_TILE_CORNERS), \
	$(LIBERTY_TILE_VIEWS)/grebe_tile_$(corner).lib $(LIBERTY_TILE_RAW)/grebe_tile_$(corner).lib \
	$(LIBERTY_TILE_SPEFS)/grebe_tile_$(corner).spef $(call liberty_cells,$(corner)))

# each corner in three sessions: the checked view, the view as the writer wrote it, and the layout
tile-liberty-check: $(LIBERTY_DIR)/grebe_tile.sdc
	@$(call liberty_missing,$(LIBERTY_TILE_INPUTS),tile-liberty-check)
	@mkdir -p $(LIBERTY_DIR)/tile
	@rm -f $(LIBERTY_DIR)/tile/*.txt $(LIBERTY_DIR)/tile/*.constraints
	@$(PYTHON) checks/liberty_arcs.py wrapper --netlist $(LIBERTY_TILE_NETLIST) --module grebe_tile \
		--out $(LIBERTY_DIR)/tile/grebe_tile_view.v
	@$(foreach corner,$(LIBERTY_TILE_CORNERS), \
		$(call liberty_constraints,$(LIBERTY_DIR)/tile/$(corner),$(call liberty_cells,$(corner)) \
			$(LIBERTY_TILE_VIEWS)/grebe_tile_$(corner).lib,$(LIBERTY_DIR)/tile/grebe_tile_view.v,grebe_tile_view, \
			$(LIBERTY_TILE_MODE_SDCS)) \
		$(call liberty_samples,$(LIBERTY_TILE_VIEWS)/grebe_tile_$(corner).lib,$(LIBERTY_TILE_PORTS), \
			$(LIBERTY_DIR)/tile/$(corner),$(call liberty_constraint_files,$(LIBERTY_DIR)/tile/$(corner),$(LIBERTY_TILE_MODE_SDCS))) \
		$(call liberty_session,$(LIBERTY_DIR)/tile/$(corner).view,$(LIBERTY_TILE_VIEWS)/grebe_tile_$(corner).lib, \
			$(LIBERTY_DIR)/tile/grebe_tile_view.v,grebe_tile_view,,$(LIBERTY_DIR)/grebe_tile.sdc,$(LIBERTY_DIR)/tile/$(corner).samples) \
		$(call liberty_session,$(LIBERTY_DIR)/tile/$(corner).raw,$(LIBERTY_TILE_RAW)/grebe_tile_$(corner).lib, \
			$(LIBERTY_DIR)/tile/grebe_tile_view.v,grebe_tile_view,,$(LIBERTY_DIR)/grebe_tile.sdc,$(LIBERTY_DIR)/tile/$(corner).samples) \
		$(call liberty_session,$(LIBERTY_DIR)/tile/$(corner).layout,$(call liberty_cells,$(corner)), \
			$(LIBERTY_TILE_NETLIST),grebe_tile,$(LIBERTY_TILE_SPEFS)/grebe_tile_$(corner).spef, \
			$(LIBERTY_DIR)/grebe_tile.sdc,$(LIBERTY_DIR)/tile/$(corner).samples))
	@$(PYTHON) checks/liberty_arcs.py compare --level tile --report $(LIBERTY_DIR)/tile.rpt \
		$(foreach corner,$(LIBERTY_TILE_CORNERS),--corner $(corner) $(LIBERTY_DIR)/tile/$(corner).kinds \
			$(foreach session,view raw layout,$(LIBERTY_DIR)/tile/$(corner).$(session).txt))

# the top is timed with the tile views as its sub-block and the SRAM's own library, which the
# wrapper sessions read too because the constraints derate the SRAM by its library cell
LIBERTY_TOP_INPUTS = $(LIBERTY_TOP_NETLIST) $(LIBERTY_TOP_SDC) $(LIBERTY_TOP_MODE_SDCS) $(LIBERTY_SRAM_LIB) $(foreach corner,$(LIBERTY_TOP_CORNERS), \
	$(LIBERTY_TOP_VIEWS)/grebe_bf_$(corner).lib $(LIBERTY_TOP_RAW)/grebe_bf_$(corner).lib \
	$(LIBERTY_TOP_SPEFS)/grebe_bf_$(corner).spef $(LIBERTY_SUBBLOCK_VIEWS)/grebe_tile_$(corner).lib $(call liberty_cells,$(corner)))

top-liberty-check: $(LIBERTY_DIR)/grebe_bf.sdc
	@$(call liberty_missing,$(LIBERTY_TOP_INPUTS),top-liberty-check)
	@mkdir -p $(LIBERTY_DIR)/top
	@rm -f $(LIBERTY_DIR)/top/*.txt $(LIBERTY_DIR)/top/*.constraints
	@$(PYTHON) checks/liberty_arcs.py wrapper --netlist $(LIBERTY_TOP_NETLIST) --module grebe_bf \
		--out $(LIBERTY_DIR)/top/grebe_bf_view.v
	@$(foreach corner,$(LIBERTY_TOP_CORNERS), \
		$(call liberty_constraints,$(LIBERTY_DIR)/top/$(corner),$(call liberty_cells,$(corner)) \
			$(LIBERTY_TOP_VIEWS)/grebe_bf_$(corner).lib $(LIBERTY_SRAM_LIB),$(LIBERTY_DIR)/top/grebe_bf_view.v,grebe_bf_view, \
			$(LIBERTY_TOP_MODE_SDCS)) \
		$(call liberty_samples,$(LIBERTY_TOP_VIEWS)/grebe_bf_$(corner).lib,$(LIBERTY_TOP_PORTS), \
			$(LIBERTY_DIR)/top/$(corner),$(call liberty_constraint_files,$(LIBERTY_DIR)/top/$(corner),$(LIBERTY_TOP_MODE_SDCS))) \
		$(call liberty_session,$(LIBERTY_DIR)/top/$(corner).view,$(LIBERTY_TOP_VIEWS)/grebe_bf_$(corner).lib $(LIBERTY_SRAM_LIB), \
			$(LIBERTY_DIR)/top/grebe_bf_view.v,grebe_bf_view,,$(LIBERTY_DIR)/grebe_bf.sdc,$(LIBERTY_DIR)/top/$(corner).samples) \
		$(call liberty_session,$(LIBERTY_DIR)/top/$(corner).raw,$(LIBERTY_TOP_RAW)/grebe_bf_$(corner).lib $(LIBERTY_SRAM_LIB), \
			$(LIBERTY_DIR)/top/grebe_bf_view.v,grebe_bf_view,,$(LIBERTY_DIR)/grebe_bf.sdc,$(LIBERTY_DIR)/top/$(corner).samples) \
		$(call liberty_session,$(LIBERTY_DIR)/top/$(corner).layout,$(call liberty_cells,$(corner)) \
			$(LIBERTY_SUBBLOCK_VIEWS)/grebe_tile_$(corner).lib $(LIBERTY_SRAM_LIB), \
			$(LIBERTY_TOP_NETLIST),grebe_bf,$(LIBERTY_TOP_SPEFS)/grebe_bf_$(corner).spef, \
			$(LIBERTY_DIR)/grebe_bf.sdc,$(LIBERTY_DIR)/top/$(corner).samples))
	@$(PYTHON) checks/liberty_arcs.py compare --level top --report $(LIBERTY_DIR)/top.rpt \
		$(foreach corner,$(LIBERTY_TOP_CORNERS),--corner $(corner) $(LIBERTY_DIR)/top/$(corner).kinds \
			$(foreach session,view raw layout,$(LIBERTY_DIR)/top/$(corner).$(session).txt))

# bad inputs, each made from the corrected slow tile view: the setup table of a rising seq_run
# moved 1 ps to the optimistic side, the same table moved 10 ps to the pessimistic side, and the
# late rise of scan_out[0] lowered 1 ps at the constraints' load alone. Each must fail on that
# arc for its own reason, and no other point may fail.
LIBERTY_SELFTEST_CASES := optimistic pessimistic load
LIBERTY_SELFTEST_SDCS = $(LIBERTY_TILE_MODE_SDCS)

liberty-check-selftest:
	@for case in $(LIBERTY_SELFTEST_CASES); do \
		bad=$(LIBERTY_BAD)/$$case; rm -rf $$bad; mkdir -p $$bad; \
		case $$case in \
		optimistic|pessimistic) \
			delta=$$(test $$case = optimistic && echo -1 || echo 10); \
			expect="^tile slow seq_run sequencer setup_rise .* $$case FAIL$$"; \
			$(PYTHON) checks/liberty_arcs.py shift --liberty $(LIBERTY_TILE_VIEWS)/grebe_tile_slow.lib --port seq_run \
				--timing-type setup_rising --edge rise --delta $$delta --out $$bad/grebe_tile_slow.lib || exit 1 ;; \
		load) \
			expect='^tile slow scan_out\[0\] scan clock_to_output_max_rise [^ ]* constraint .* optimistic FAIL$$'; \
			$(PYTHON) checks/liberty_arcs.py wrapper --netlist $(LIBERTY_TILE_NETLIST) --module grebe_tile \
				--out $$bad/grebe_tile_view.v || exit 1; \
			$(call liberty_constraints,$$bad/slow,$(call liberty_cells,slow) $(LIBERTY_TILE_VIEWS)/grebe_tile_slow.lib, \
				$$bad/grebe_tile_view.v,grebe_tile_view,$(LIBERTY_SELFTEST_SDCS)) \
			$(PYTHON) checks/liberty_arcs.py dip --liberty $(LIBERTY_TILE_VIEWS)/grebe_tile_slow.lib --port 'scan_out[0]' \
				--edge rise --constraints $(call liberty_constraint_files,$$bad/slow,$(LIBERTY_SELFTEST_SDCS)) \
				--delta 1 --out $$bad/grebe_tile_slow.lib || exit 1 ;; \
		esac; \
		if $(MAKE) --no-print-directory tile-liberty-check LIBERTY_TILE_VIEWS=$$bad LIBERTY_TILE_CORNERS=slow \
			LIBERTY_DIR=$$bad/check > $$bad/check.log 2>&1; then \
			echo "FAIL: liberty-check-selftest, tile-liberty-check passed on the $$case view"; exit 1; \
		elif ! grep -q "$$expect" $$bad/check.log; then \
			tail -n 5 $$bad/check.log; \
			echo "FAIL: liberty-check-selftest, tile-liberty-check failed on the $$case view, but not on the changed arc as expected"; exit 1; \
		elif grep ' FAIL$$' $$bad/check.log | grep -v -q "$$expect" || \
			grep '^FAIL' $$bad/check.log | grep -v -q '^FAIL: liberty-check tile, .* 0 missing$$'; then \
			grep ' FAIL$$\|^FAIL' $$bad/check.log | grep -v "$$expect" | head -n 5; \
			echo "FAIL: liberty-check-selftest, tile-liberty-check failed on the $$case view for another reason too"; exit 1; \
		fi; \
		grep "$$expect" $$bad/check.log | head -n 3; grep '^FAIL: liberty-check' $$bad/check.log; \
		echo "selftest: tile-liberty-check failed on the $$case view on the changed arc alone"; \
	done; \
	echo "PASS: liberty-check-selftest, tile-liberty-check failed on all $(words $(LIBERTY_SELFTEST_CASES)) bad views, each for its own reason"
