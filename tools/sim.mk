# Poppy runs of the testbench and the four-state check

POPPY         ?= poppy
POPPY_DIR     := $(BENCH_DIR)/poppy
POPPY_SEED    ?= 1
POPPY_OPTIONS := --seed $(POPPY_SEED) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
                 --cache $(POPPY_DIR)/cache

$(POPPY_DIR)/bench.f: $(BENCH_SOURCES) tb/gdma_ports.svh mk/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps -I tb $(BENCH_SOURCES) > $@

$(POPPY_DIR)/xcheck.f: $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_UNITS) \
                       tb/gdma_xcheck_tb.sv tb/gdma_ports.svh mk/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps -I tb $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) \
	  $(BENCH_UNITS) tb/gdma_xcheck_tb.sv > $@

# Run every test in Poppy, four-state
bench-poppy: $(POPPY_DIR)/bench.f
	@echo "bench: running $(BENCH_TOP) in Poppy"
	@tb/run_bench.sh $(POPPY_DIR) $(BENCH_TESTS) -- \
	  $(POPPY) sim -f $(POPPY_DIR)/bench.f --top $(BENCH_TOP) $(POPPY_OPTIONS)

# No control output is unknown after reset
xcheck: $(POPPY_DIR)/xcheck.f
	@echo "xcheck: four-state run of gdma_xcheck_tb in Poppy"
	@$(POPPY) sim -f $(POPPY_DIR)/xcheck.f --top gdma_xcheck_tb $(POPPY_OPTIONS) \
	  > $(POPPY_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -e '^XCHECK' -e '^ERROR' $(POPPY_DIR)/xcheck.log | head -30; \
	  if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(POPPY_DIR)/xcheck.log; then \
	    echo "xcheck: PASS"; else echo "xcheck: FAIL (exit $$status)"; exit 1; fi
