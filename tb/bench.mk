BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := grebe_bf_tb
BENCH_FILES := tb/grebe_bf_tb.sv
# kit cells in the RTL, which the sign-off flow models on its own
BENCH_MODELS := tb/kit_cells.sv
BENCH_RTL ?= rtl/grebe_pkg.sv $(filter-out rtl/grebe_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)) macros/fakeram7_64x256.sv
BENCH_EXE := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS ?= 1

# one run a word, its plusargs joined by commas
BENCH_RUNS ?= \
	case=workload,frame_limit=400 \
	case=stalls,gap=30,stall=40,seed=3 \
	case=config_midstream,frame_limit=400 \
	case=commit_order \
	case=commit_order,stall=92,seed=7 \
	case=reset_midframe \
	case=reset_midframe,gap=20,stall=93,seed=5 \
	case=errors \
	case=delays \
	case=random,gap=25,stall=25,seed=11 \
	case=random,gap=50,stall=10,seed=12 \
	case=random,gap=5,stall=90,seed=13

.PHONY: bench bench-build

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-j 2 --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# every run goes ahead; the target fails if any of them did
bench: $(BENCH_EXE)
	@rm -rf $(BENCH_DIR)/runs
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/runs/$$(echo $$run | tr / _).log; \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		start=$$(date +%s.%N); \
		$(BENCH_EXE) $$args > $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'pass  %-45s %6.2f s  %s\n' "$$run" "$$seconds" "$$(grep -h '^FIGURE line_rate' $$log)"; \
		else \
			printf 'FAIL  %-45s %6.2f s\n' "$$run" "$$seconds"; grep -m 3 -A 2 'BENCH FAIL' $$log; failed=1; \
		fi; \
	done; \
	exit $$failed
