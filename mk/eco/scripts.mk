# Release 1.2: checks of the rebuilt release 1.1 and the project's scripts on the ECO layouts

# Compare the rebuilt GDS of release 1.1 with its release record
RELEASE_GDS_RECORD = runs/release-1.1.gds.sha256
RELEASE_GDS_ROOT = .
.PHONY: compare-release-1.1 test-compare-release-1.1
compare-release-1.1: build/lane/final.gds build/top/final.gds
	@mkdir -p $(ECO_DIR)
	@(cd $(RELEASE_GDS_ROOT) && sha256sum --check --strict $(CURDIR)/$(RELEASE_GDS_RECORD)) > $(ECO_DIR)/compare.log 2>&1; status=$$?; \
	  sed 's/^/compare: /' $(ECO_DIR)/compare.log; \
	  if [ $$status -eq 0 ]; then echo "compare: PASS, both GDS files equal release 1.1"; else echo "compare: FAIL"; exit 1; fi

# Show that the compare fails on a changed file
# Two files of other content stand in for the GDS files, so the test needs no layout.
test-compare-release-1.1:
	@rm -rf $(ECO_DIR)/compare-test && mkdir -p $(ECO_DIR)/compare-test/build/lane $(ECO_DIR)/compare-test/build/top
	@printf 'changed lane layout' > $(ECO_DIR)/compare-test/build/lane/final.gds
	@printf 'changed top layout' > $(ECO_DIR)/compare-test/build/top/final.gds
	@if $(MAKE) --no-print-directory compare-release-1.1 RELEASE_GDS_ROOT=$(ECO_DIR)/compare-test \
	     -o build/lane/final.gds -o build/top/final.gds > $(ECO_DIR)/compare-test/make.log 2>&1; \
	  then echo "test-compare-release-1.1: FAIL, a changed GDS passed"; exit 1; \
	  else grep "^compare:" $(ECO_DIR)/compare-test/make.log | sed 's/^/  /'; \
	    echo "test-compare-release-1.1: PASS, a changed GDS fails"; fi

# The project's scripts on the ECO layouts
# Each runs the release 1.1 target on the ECO's folders. The ECO stages are held by make -o, so that the
# frozen stages' rules, which these folders would otherwise name, never run in them.
ECO_HOLD = -o $(ECO_LANE_BUILD)/final.def -o $(ECO_TOP_BUILD)/final.def
ECO_ON_LANE = LANE_BUILD=$(ECO_LANE_BUILD)
ECO_ON_TOP = TOP_BUILD=$(ECO_TOP_BUILD) LANE_BUILD=$(ECO_LANE_BUILD) TOP_LANE_VIEW_DIR=$(ECO_LANE_VIEW_DIR) \
             TOP_SYNTH=$(ECO_TOP_SYNTH)
ECO_BENCH = BENCH_RTL="$(sort $(wildcard $(ECO_RTL_DIR)/*.v))" BENCH_UNITS="$(patsubst tb/%,$(ECO_TB_DIR)/%,$(BENCH_UNITS))" \
            BENCH_TB="$(patsubst tb/%,$(ECO_TB_DIR)/%,$(BENCH_TB))" BENCH_INCLUDE=$(ECO_TB_DIR) \
            XCHECK_TB=$(ECO_TB_DIR)/gdma_xcheck_tb.sv BENCH_DIR=$(ECO_DIR)/bench

ECO_SCRIPTS = check-floorplan-lane-eco pins-lane-eco clock-report-lane-eco hold-area-lane-eco scan-sim-lane-eco \
              hold-area-top-eco flat-timing-eco clock-report-flat-eco hold-classes-top-eco scan-sim-top-eco xcheck-eco
.PHONY: $(ECO_SCRIPTS) eco-scripts
eco-scripts: $(ECO_SCRIPTS)

clock-report-lane-eco: $(ECO_LANE_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) clock-report-lane $(ECO_ON_LANE)
hold-area-lane-eco: $(ECO_LANE_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) hold-area-lane $(ECO_ON_LANE)
scan-sim-lane-eco: $(ECO_LANE_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) scan-sim-lane SCAN_LANE_NETLIST=$(ECO_LANE_BUILD)/final.v \
	  SCAN_LANE_REPORT=$(ECO_LANE_BUILD)/scan_chains.rpt SCAN_LANE_DIR=build/scan-lane-eco
hold-area-top-eco: $(ECO_TOP_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) hold-area-top $(ECO_ON_TOP)
flat-timing-eco: $(ECO_TOP_BUILD)/final.def $(ECO_LANE_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) flat-timing $(ECO_ON_TOP) FLAT_BUILD=build/flat-eco
clock-report-flat-eco: $(ECO_TOP_BUILD)/final.def $(ECO_LANE_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) clock-report-flat $(ECO_ON_TOP) REPORTS_BUILD=build/reports-eco
hold-classes-top-eco: $(ECO_TOP_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) hold-classes-top $(ECO_ON_TOP) REPORTS_BUILD=build/reports-eco
scan-sim-top-eco: $(ECO_TOP_BUILD)/final.def $(ECO_LANE_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) scan-sim-top SCAN_TOP_NETLIST=$(ECO_TOP_BUILD)/final.v \
	  SCAN_LANE_NETLIST=$(ECO_LANE_BUILD)/final.v SCAN_LANE_REPORT=$(ECO_LANE_BUILD)/scan_chains.rpt \
	  SCAN_TOP_REPORT=$(ECO_TOP_BUILD)/scan_chains.rpt SCAN_TOP_DIR=build/scan-top-eco
xcheck-eco: $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched
	@$(MAKE) --no-print-directory xcheck $(ECO_BENCH)

# The top-level testbench on the patched RTL, in both simulators
.PHONY: bench-eco bench-poppy-eco
bench-eco: $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched
	@$(MAKE) --no-print-directory bench $(ECO_BENCH) BENCH_TESTS="$(ECO_BENCH_RUNS)"
bench-poppy-eco: $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched
	@$(MAKE) --no-print-directory bench-poppy $(ECO_BENCH) BENCH_TESTS="$(ECO_BENCH_RUNS)"

# Cut a ring access off with erst_n at skewed crossings, in the ring stop's own testbench
# The skew lies inside one wire's delay bound, so only a bench of the ring stop with timed wires shows it.
RING_STOP_BENCH_DIR = $(ECO_DIR)/bench-ring-stop
.PHONY: bench-ring-stop-eco
bench-ring-stop-eco: $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched
	@mkdir -p $(RING_STOP_BENCH_DIR)
	@echo "bench: building gdma_ring_stop_tb in Verilator"
	@verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module gdma_ring_stop_tb \
	  -Mdir $(RING_STOP_BENCH_DIR) -o Vgdma_ring_stop_tb $(ECO_TB_DIR)/gdma_ring_stop_tb.sv \
	  $(addprefix $(ECO_RTL_DIR)/,gdma_ring_stop.v gdma_sync.v gdma_reset_sync.v) > $(RING_STOP_BENCH_DIR)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(RING_STOP_BENCH_DIR)/build.log | head -20; exit 1; }
	@tb/run_bench.sh $(RING_STOP_BENCH_DIR) ring_stop -- $(RING_STOP_BENCH_DIR)/Vgdma_ring_stop_tb +seed=1

# Wrap the window-hit counter from a preloaded count
# The preload names the RTL's counter registers, which the netlists lack, so the run has a build of its own
# and stays out of the sign-off's bench list.
.PHONY: bench-wrap-eco
bench-wrap-eco: $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched
	@$(MAKE) --no-print-directory bench $(ECO_BENCH) BENCH_DIR=$(ECO_DIR)/bench-wrap BENCH_DEFINES=-DGDMA_BENCH_PRELOAD \
	  BENCH_TESTS=hits_wrap

# Draw the routed ECO top; the picture in doc/figures is a copy of this one
.PHONY: picture-routed-top-eco
picture-routed-top-eco: $(ECO_TOP_BUILD)/final.def
	@$(MAKE) --no-print-directory $(ECO_HOLD) doc/figures/top_routed.png $(ECO_ON_TOP)
