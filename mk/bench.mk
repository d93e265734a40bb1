# Top-level testbench

BENCH_DIR      := build/tb
BENCH_THREADS  ?= 4
BENCH_TOP      := gdma_tb
BENCH_TESTS    := workload shapes faults invalidate ereset mreset rreset backpressure window \
                  micro_tlb ring latency
BENCH_SECONDS  ?= 30

# The bench needs models only for the kit cells that the RTL instantiates
BENCH_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS    := $(BENCH_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(BENCH_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(BENCH_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS   := models/fakeram_256x128.v models/fakeram7_128x64.v
BENCH_RTL      := $(sort $(wildcard rtl/*.v))
BENCH_UNITS    := tb/gdma_model.sv tb/gdma_memory.sv tb/gdma_iommu.sv tb/gdma_ring.sv \
                  tb/gdma_index_driver.sv tb/gdma_tile_sink.sv
BENCH_TB       := $(BENCH_UNITS) tb/gdma_tb.sv
BENCH_INCLUDE  ?= tb
XCHECK_TB      ?= tb/gdma_xcheck_tb.sv
BENCH_DEFINES  ?=
BENCH_SOURCES  := $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_EXE      := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench xcheck bench-json

# Build the bench in Verilator
$(BENCH_EXE): $(BENCH_SOURCES) $(BENCH_INCLUDE)/gdma_ports.svh mk/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "bench: building $(BENCH_TOP) in Verilator"
	@verilator --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style $(BENCH_DEFINES) -I$(BENCH_INCLUDE) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/verilator/build.log | head -40; exit 1; }

# Run every test
bench: $(BENCH_EXE)
	@tb/run_bench.sh $(BENCH_DIR)/verilator $(BENCH_TESTS) -- $(BENCH_EXE) +verilator+quiet

# Write the bench block of the design description
bench-json:
	@mkdir -p $(BENCH_DIR)
	@{ printf '{"top": "%s", "files": [' $(BENCH_TOP); \
	   first=1; for file in $(BENCH_TB); do \
	     [ $$first = 1 ] || printf ', '; printf '"%s"' $$file; first=0; done; \
	   printf '], "inc": ["tb"], "data": [], "seconds": %s, "plusargs": [' $(BENCH_SECONDS); \
	   first=1; for test in $(BENCH_TESTS); do \
	     [ $$first = 1 ] || printf ', '; printf '"+test=%s"' $$test; first=0; done; \
	   printf ']}\n'; } > $(BENCH_DIR)/bench.json
	@echo "bench: wrote $(BENCH_DIR)/bench.json"

include tools/sim.mk
