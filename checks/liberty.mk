.PHONY: tile-liberty-check top-liberty-check liberty-check-selftest

# views, routed netlists and parasitics of both levels; inputs made by the flow are never
# prerequisites, so the check cannot start a layout run
LIBERTY_DIR ?= $(BUILD)/checks/liberty
LIBERTY_BAD ?= $(BUILD)/checks/bad/liberty
LIBERTY_TILE_VIEWS ?= $(BUILD)/grebe_tile/views
LIBERTY_TILE_NETLIST ?= $(BUILD)/grebe_tile/final/final.v
LIBERTY_TILE_SPEFS ?= $(BUILD)/grebe_tile/views
LIBERTY_TILE_SDC ?= constraints/grebe_tile.func.sdc
LIBERTY_TOP_VIEWS ?= $(BUILD)/handoff
LIBERTY_TOP_NETLIST ?= $(BUILD)/grebe_bf/final/grebe_bf.v
LIBERTY_TOP_SPEFS ?= $(BUILD)/grebe_bf/views
LIBERTY_TOP_SDC ?= constraints/grebe_bf.func.sdc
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
# between two of the views' transition points (20 and 40 ps), so that a table column that the
# flow set to static timing of the layout is checked by interpolation, not read back
LIBERTY_TRANSITION ?= 30
LIBERTY_LOAD ?= 10

# the kit's cell libraries of a corner, the set the flow reads
LIBERTY_KIT ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SRAM_LIB ?= $(LIBERTY_KIT)/fakeram7_64x256.lib
liberty_process = $(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))
liberty_cells = $(foreach flavour,LVT RVT SLVT,$(foreach process,$(call liberty_process,$(1)), \
	$(LIBERTY_KIT)/asap7sc7p5t_SEQ_$(flavour)_$(process)_nldm_220123.lib \
	$(LIBERTY_KIT)/asap7sc7p5t_INVBUF_$(flavour)_$(process)_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(LIBERTY_KIT)/asap7sc7p5t_$(group)_$(flavour)_$(process)_nldm_211120.lib.gz)))

# one session: values file stem, libraries, netlists, top module, parasitics, sdc, ports
liberty_session = LIB_FILES="$(strip $(2))" NETLISTS="$(strip $(3))" TOP=$(strip $(4)) SPEF="$(strip $(5))" \
	SDC=$(strip $(6)) PORTS="$(strip $(7))" \
	TRANSITION=$(LIBERTY_TRANSITION) LOAD=$(LIBERTY_LOAD) VALUES=$(1).txt \
	timeout $(LIBERTY_TIMEOUT) $(LIBERTY_STA) -no_splash -threads $(LIBERTY_THREADS) -exit checks/liberty_arcs.tcl \
	> $(1).log 2>&1 || { echo "FAIL: $(notdir $(1)) session, exit $$?"; tail -n 5 $(1).log; };

liberty_missing = missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL: $(2), missing:$$missing"; exit 1; fi

# the views are written without port drivers, so the check reads the constraints the same way
$(LIBERTY_DIR)/grebe_tile.sdc: $(LIBERTY_TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LIBERTY_DIR)/grebe_bf.sdc: $(LIBERTY_TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

LIBERTY_TILE_INPUTS = $(LIBERTY_TILE_NETLIST) $(LIBERTY_TILE_SDC) $(foreach corner,$(LIBERTY_TILE_CORNERS), \
	$(LIBERTY_TILE_VIEWS)/grebe_tile_$(corner).lib $(LIBERTY_TILE_SPEFS)/grebe_tile_$(corner).spef $(call liberty_cells,$(corner)))

tile-liberty-check: $(LIBERTY_DIR)/grebe_tile.sdc
	@$(call liberty_missing,$(LIBERTY_TILE_INPUTS),tile-liberty-check)
	@mkdir -p $(LIBERTY_DIR)/tile
	@rm -f $(LIBERTY_DIR)/tile/*.txt
	@$(PYTHON) checks/liberty_arcs.py wrapper --netlist $(LIBERTY_TILE_NETLIST) --module grebe_tile \
		--out $(LIBERTY_DIR)/tile/grebe_tile_view.v
	@$(foreach corner,$(LIBERTY_TILE_CORNERS), \
		$(call liberty_session,$(LIBERTY_DIR)/tile/$(corner).view,$(LIBERTY_TILE_VIEWS)/grebe_tile_$(corner).lib, \
			$(LIBERTY_DIR)/tile/grebe_tile_view.v,grebe_tile_view,,$(LIBERTY_DIR)/grebe_tile.sdc,$(LIBERTY_TILE_PORTS)) \
		$(call liberty_session,$(LIBERTY_DIR)/tile/$(corner).layout,$(call liberty_cells,$(corner)), \
			$(LIBERTY_TILE_NETLIST),grebe_tile,$(LIBERTY_TILE_SPEFS)/grebe_tile_$(corner).spef, \
			$(LIBERTY_DIR)/grebe_tile.sdc,$(LIBERTY_TILE_PORTS)))
	@$(PYTHON) checks/liberty_arcs.py compare --level tile --report $(LIBERTY_DIR)/tile.rpt \
		$(foreach corner,$(LIBERTY_TILE_CORNERS),--corner $(corner) $(LIBERTY_DIR)/tile/$(corner).view.txt $(LIBERTY_DIR)/tile/$(corner).layout.txt)

# the top is timed with the tile views as its sub-block and the SRAM's own library, which the
# wrapper session reads too because the constraints derate the SRAM by its library cell
LIBERTY_TOP_INPUTS = $(LIBERTY_TOP_NETLIST) $(LIBERTY_TOP_SDC) $(LIBERTY_SRAM_LIB) $(foreach corner,$(LIBERTY_TOP_CORNERS), \
	$(LIBERTY_TOP_VIEWS)/grebe_bf_$(corner).lib $(LIBERTY_TOP_SPEFS)/grebe_bf_$(corner).spef \
	$(LIBERTY_SUBBLOCK_VIEWS)/grebe_tile_$(corner).lib $(call liberty_cells,$(corner)))

top-liberty-check: $(LIBERTY_DIR)/grebe_bf.sdc
	@$(call liberty_missing,$(LIBERTY_TOP_INPUTS),top-liberty-check)
	@mkdir -p $(LIBERTY_DIR)/top
	@rm -f $(LIBERTY_DIR)/top/*.txt
	@$(PYTHON) checks/liberty_arcs.py wrapper --netlist $(LIBERTY_TOP_NETLIST) --module grebe_bf \
		--out $(LIBERTY_DIR)/top/grebe_bf_view.v
	@$(foreach corner,$(LIBERTY_TOP_CORNERS), \
		$(call liberty_session,$(LIBERTY_DIR)/top/$(corner).view,$(LIBERTY_TOP_VIEWS)/grebe_bf_$(corner).lib $(LIBERTY_SRAM_LIB), \
			$(LIBERTY_DIR)/top/grebe_bf_view.v,grebe_bf_view,,$(LIBERTY_DIR)/grebe_bf.sdc,$(LIBERTY_TOP_PORTS)) \
		$(call liberty_session,$(LIBERTY_DIR)/top/$(corner).layout,$(call liberty_cells,$(corner)) \
			$(LIBERTY_SUBBLOCK_VIEWS)/grebe_tile_$(corner).lib $(LIBERTY_SRAM_LIB), \
			$(LIBERTY_TOP_NETLIST),grebe_bf,$(LIBERTY_TOP_SPEFS)/grebe_bf_$(corner).spef, \
			$(LIBERTY_DIR)/grebe_bf.sdc,$(LIBERTY_TOP_PORTS)))
	@$(PYTHON) checks/liberty_arcs.py compare --level top --report $(LIBERTY_DIR)/top.rpt \
		$(foreach corner,$(LIBERTY_TOP_CORNERS),--corner $(corner) $(LIBERTY_DIR)/top/$(corner).view.txt $(LIBERTY_DIR)/top/$(corner).layout.txt)

# bad input: the slow tile view with the setup tables of seq_run moved 10 ps later
liberty-check-selftest:
	@mkdir -p $(LIBERTY_BAD)
	@$(PYTHON) checks/liberty_arcs.py shift --liberty $(LIBERTY_TILE_VIEWS)/grebe_tile_slow.lib --port seq_run \
		--timing-type setup_rising --delta 10 --out $(LIBERTY_BAD)/grebe_tile_slow.lib
	@if $(MAKE) --no-print-directory tile-liberty-check LIBERTY_TILE_VIEWS=$(LIBERTY_BAD) LIBERTY_TILE_CORNERS=slow \
		LIBERTY_DIR=$(LIBERTY_BAD)/check > $(LIBERTY_BAD)/check.log 2>&1; then \
		echo "FAIL: liberty-check-selftest, tile-liberty-check passed on the bad view"; exit 1; \
	elif ! grep -q '^tile slow seq_run sequencer setup_[a-z]* .* FAIL$$' $(LIBERTY_BAD)/check.log; then \
		tail -n 5 $(LIBERTY_BAD)/check.log; \
		echo "FAIL: liberty-check-selftest, tile-liberty-check failed, but not on the moved arc"; exit 1; \
	fi; \
	grep '^tile slow seq_run .* FAIL$$\|^FAIL' $(LIBERTY_BAD)/check.log; \
	echo "PASS: liberty-check-selftest, tile-liberty-check failed on the bad view"
