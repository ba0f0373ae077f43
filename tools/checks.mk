# recipes of the project's checks that run the layout, simulation or equivalence tool
CHECK_PNR = $(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit
CHECK_SLOW_LIBS = $(filter-out %fakeram7_64x256.lib,$(SYNTH_LIBS))
CHECK_FAST_LIBS = $(subst _SS_,_FF_,$(CHECK_SLOW_LIBS))
CHECK_SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# def and netlist of the placed tile
$(CHECK_PLACED_DEF) $(CHECK_PLACED_NETLIST) &: $(wildcard $(CHECK_TILE_DB)) checks/placed_views.tcl
	@test -f $(CHECK_TILE_DB) || { echo "no placed database of grebe_tile at $(CHECK_TILE_DB)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/tile
	DATABASE=$(CHECK_TILE_DB) DEF_OUT=$(CHECK_PLACED_DEF) VERILOG_OUT=$(CHECK_PLACED_NETLIST) \
		$(CHECK_PNR) checks/placed_views.tcl > $(CHECK_BUILD)/tile/views.log 2>&1 \
		|| { tail -20 $(CHECK_BUILD)/tile/views.log; rm -f $(CHECK_PLACED_DEF) $(CHECK_PLACED_NETLIST); exit 1; }

# sdc, endpoints, macros and supply pins of the placed tile
check-flow-gate:
	@test -f $(CHECK_TILE_DB) || { echo "check-flow-gate: FAIL, no placed database at $(CHECK_TILE_DB)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/tile
	@DATABASE=$(CHECK_TILE_DB) LIB_FILES="$(CHECK_SLOW_LIBS)" SDC=$(CHECK_TILE_SDC) \
		$(CHECK_PNR) checks/flow_gate.tcl > $(CHECK_BUILD)/tile/flow_gate.log 2>&1; \
		status=$$?; log=$(CHECK_BUILD)/tile/flow_gate.log; \
		if grep -q '^check-flow-gate: ' $$log; then sed -n '/^\(FAIL\|[0-9]* instances\)/,$$p' $$log; else tail -n 5 $$log; fi; \
		if [ $$status -ne 0 ] || ! grep -q '^check-flow-gate: PASS' $$log; then echo "check-flow-gate: FAIL, exit $$status"; exit 1; fi

# equivalence of the placed tile netlist and its rtl, with scan held off; the checker
# refuses linked paths and inputs in its own folder, so it runs in the real folder
CHECK_EQUIV := $(CHECK_BUILD)/equiv

equiv-placed: $(filter $(CHECK_PLACED_NETLIST),$(CHECK_TILE_NETLIST)) checks/netlist_copy.py
	@test -f $(CHECK_TILE_NETLIST) || { echo "equiv-placed: FAIL, no netlist at $(CHECK_TILE_NETLIST)"; exit 1; }
	@rm -rf $(CHECK_EQUIV)/in $(CHECK_EQUIV)/job.yaml $(CHECK_EQUIV)/report.json
	@mkdir -p $(CHECK_EQUIV)/in/lib
	@for lib in $(SYNTH_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(CHECK_EQUIV)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(CHECK_EQUIV)/in/lib/ ;; esac; \
	done
	@$(PYTHON) checks/netlist_copy.py $(CHECK_TILE_NETLIST) $(CHECK_EQUIV)/in/placed.v \
	  --drop-port scan_out --drop-master 'TAPCELL_ASAP7_75t_\w+'
	@cp -r $(BUILD)/grebe_tile/synth/stages $(CHECK_EQUIV)/in/stages
	@$(SYNTH_EXE) ref --top grebe_tile $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(CHECK_THREADS) \
	  --remove-port scan_out --findings $(CHECK_EQUIV)/in/ref.findings -o $(CHECK_EQUIV)/in/ref.v $(TILE_RTL) \
	  > $(CHECK_EQUIV)/ref.log 2>&1 || { tail -n 30 $(CHECK_EQUIV)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'grebe_tile'"; \
	  echo "verilog_design2_top: 'grebe_tile'"; \
	  echo "liberty_files: [$$(cd $(CHECK_EQUIV) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(CHECK_EQUIV)/job.yaml
	@cd $$(realpath $(CHECK_EQUIV)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equiv-placed: FAIL, exit $$status"; exit 1; fi; \
	  echo "equiv-placed: PASS"

# four-state run of the slice rtl from unknown registers through reset
fourstate: $(FOURSTATE_FILES)
	@mkdir -p $(CHECK_BUILD)/fourstate
	@printf '%s\n' $(FOURSTATE_FILES) > $(CHECK_BUILD)/fourstate/files.f
	@$(SIM_EXE) sim -f $(CHECK_BUILD)/fourstate/files.f --top fourstate_tb --seed 1 --timescale 1ns/1ps \
		--threads 1 --build-threads $(CHECK_THREADS) --cache $(CHECK_BUILD)/fourstate/cache \
		> $(CHECK_BUILD)/fourstate/run.log 2>&1; \
		status=$$?; grep -h '^FOURSTATE' $(CHECK_BUILD)/fourstate/run.log | tail -n 12; \
		if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(CHECK_BUILD)/fourstate/run.log; then \
			tail -n 5 $(CHECK_BUILD)/fourstate/run.log; echo "fourstate: FAIL, exit $$status"; exit 1; fi; \
		echo "fourstate: PASS"

# flat timing of both levels, setup at the slow corner and hold at the fast one, one corner a run
flat-timing:
	@missing=""; for file in $(FLAT_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "flat-timing: FAIL, missing:$$missing"; exit 1; fi
	@mkdir -p $(CHECK_BUILD)/flat
	@status=0; for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(CHECK_SLOW_LIBS)"; check=setup; \
			top_spef=$(FLAT_TOP_SPEF_SLOW); tile_spef=$(FLAT_TILE_SPEF_SLOW); \
		else libs="$(CHECK_FAST_LIBS)"; check=hold; \
			top_spef=$(FLAT_TOP_SPEF_FAST); tile_spef=$(FLAT_TILE_SPEF_FAST); fi; \
		LIB_FILES="$$libs $(CHECK_SRAM_LIB)" CORNER=$$corner CHECK=$$check \
			TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_SPEF=$$top_spef TILE_SPEF=$$tile_spef \
			TILE_INSTANCES="$(FLAT_TILE_INSTANCES)" SDC=$(FLAT_SDC) REPORT=$(CHECK_BUILD)/flat/$$check.rpt \
			$(CHECK_PNR) checks/flat_timing.tcl > $(CHECK_BUILD)/flat/$$check.log 2>&1 || status=1; \
		grep -h '^flat-timing' $(CHECK_BUILD)/flat/$$check.log || { tail -n 5 $(CHECK_BUILD)/flat/$$check.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; echo "flat-timing: PASS"

# a tile database with an open supply pin and an unplaced cell, for the self-test
$(CHECK_BUILD)/bad/open_supply.odb: $(wildcard $(CHECK_TILE_DB)) checks/break_database.tcl
	@mkdir -p $(@D)
	DATABASE=$(CHECK_TILE_DB) BROKEN_DB=$@ $(CHECK_PNR) checks/break_database.tcl > $(@D)/open_supply.log 2>&1 \
		|| { tail -n 5 $(@D)/open_supply.log; rm -f $@; exit 1; }
