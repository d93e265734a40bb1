# Poppy runs of the testbench and the four-state check

POPPY         ?= poppy
POPPY_DIR     := $(BENCH_DIR)/poppy
POPPY_SEED    ?= 1
POPPY_OPTIONS := --seed $(POPPY_SEED) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
                 --cache $(POPPY_DIR)/cache

$(POPPY_DIR)/bench.f: $(BENCH_SOURCES) $(BENCH_INCLUDE)/gdma_ports.svh mk/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps -I $(BENCH_INCLUDE) $(BENCH_SOURCES) > $@

$(POPPY_DIR)/xcheck.f: $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_UNITS) \
                       $(XCHECK_TB) $(BENCH_INCLUDE)/gdma_ports.svh mk/bench.mk tools/sim.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps -I $(BENCH_INCLUDE) $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) \
	  $(BENCH_UNITS) $(XCHECK_TB) > $@

# Run every test in Poppy, four-state
.PHONY: bench-poppy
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

# Gate-level scan shift run
# simulate_scan takes the output folder, the sources and extra options. The kit's cell models hold only zero
# delays and checks in their specify blocks, so those are switched off, and a hung run is ended after
# SCAN_SECONDS and fails.
SCAN_SECONDS ?= 900
define simulate_scan
@printf '%s\n' --timescale 1ns/1ps -I $(1) $(3) $(2) > $(1)/shift.f
@rm -f $(1)/streams.txt
@echo "scan: simulating $(1)/shift.f in Poppy"
@timeout $(SCAN_SECONDS) $(POPPY) sim -f $(1)/shift.f --top scan_shift_tb -nospecify --seed $(POPPY_SEED) \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(1)/cache +streams=$(1)/streams.txt
endef
