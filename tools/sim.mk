# bench runs in the simulator
POPPY_DIR := $(BUILD)/bench/poppy
POPPY_SEED ?= 1

.PHONY: bench-poppy

bench-poppy: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@rm -rf $(POPPY_DIR)/runs
	@mkdir -p $(POPPY_DIR)/runs
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(POPPY_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(POPPY_DIR)/runs/$$(echo $$run | tr / _).log; \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		start=$$(date +%s.%N); \
		$(SIM_EXE) sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
			--timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(POPPY_DIR)/cache \
			$$args > $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'pass  %-45s %6.2f s  %s\n' "$$run" "$$seconds" "$$(grep -h '^FIGURE line_rate' $$log)"; \
		else \
			printf 'FAIL  %-45s %6.2f s\n' "$$run" "$$seconds"; grep -m 3 -A 2 'BENCH FAIL' $$log; tail -3 $$log; failed=1; \
		fi; \
	done; \
	exit $$failed
