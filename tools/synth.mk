SYNTH_THREADS := 4
EQUIV_WALL_S := 1800

# slow corner, flops from the first flavour, sram last
ASAP7_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach flavour,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

.PHONY: synth synth-tile synth-top equiv-tile
synth: synth-tile synth-top
synth-tile: $(BUILD)/grebe_tile/synth/synth.v
synth-top: $(BUILD)/grebe_bf/synth/synth.v

# synthesis of one level: TOP, sources
define synth_rule
$$(eval $$(call stamp_rule,synth-$(1),$(2) constraints/$(1).func.sdc tools/synth.tcl tools/synth.mk))
$(BUILD)/$(1)/synth/synth.v: $$(call stamp,synth-$(1))
	@mkdir -p $$(@D)
	$$(SYNTH_EXE) tools/synth.tcl $(1) $$(@D) $$(SYNTH_THREADS) '$$(SYNTH_LIBS)' $(2) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; rm -f $$@; exit 1; }
	grep -h 'FLOW-04[0-4]' $$(@D)/synth.log >> $$(@D)/summary.rpt || { rm -f $$@; exit 1; }
	@cat $$(@D)/summary.rpt
endef
$(eval $(call synth_rule,grebe_tile,$(TILE_RTL)))
$(eval $(call synth_rule,grebe_bf,$(TOP_RTL)))

# equivalence of the tile netlist and its rtl; the checker refuses linked paths and
# inputs in its own folder, so it runs in the real folder with its inputs in in/
EQUIV_DIR := $(BUILD)/equiv
EQUIV_IN := $(EQUIV_DIR)/in
EQUIV_NETLIST ?= $(BUILD)/grebe_tile/synth/synth.v

equiv-tile: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_IN) $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_IN)/lib
	for lib in $(SYNTH_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQUIV_IN)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQUIV_IN)/lib/ ;; esac; \
	done
	cp $(EQUIV_NETLIST) $(EQUIV_IN)/synth.v
	cp -r $(BUILD)/grebe_tile/synth/stages $(EQUIV_IN)/stages
	$(SYNTH_EXE) ref --top grebe_tile $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(SYNTH_THREADS) \
	  --findings $(EQUIV_IN)/ref.findings -o $(EQUIV_IN)/ref.v $(TILE_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'grebe_tile'"; \
	  echo "verilog_design2_top: 'grebe_tile'"; \
	  echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 20 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equiv-tile: FAIL, exit $$status"; exit 1; fi; \
	  echo "equiv-tile: PASS"
