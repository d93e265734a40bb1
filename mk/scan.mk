# Scan shift simulation

SCAN_THREADS      ?= 4
SCAN_LANE_DIR     ?= build/scan-lane
SCAN_TOP_DIR      ?= build/scan-top
SCAN_LANE_NETLIST ?= build/lane/final.v
SCAN_TOP_NETLIST  ?= build/top/final.v
SCAN_LANE_REPORT  ?= build/lane/scan_chains.rpt
SCAN_TOP_REPORT   ?= build/top/scan_chains.rpt
SCAN_MACROS       := models/fakeram_256x128.v models/fakeram7_128x64.v
SCAN_SCRIPT       := python3 scripts/scan_shift.py

# The kit's models without dff.v, which only repeats three of its flops
SCAN_CELL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS   := $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_CELLS        := build/scan-lane/cells.v

.PHONY: scan-sim-lane scan-sim-top test-scan-sim

# Give every Vt the kit's RVT models
# The kit models the RVT cells only. The LVT and SLVT cells have the same logic, so each gets a renamed copy,
# and the guards around the kit's primitives keep them from being defined twice.
$(SCAN_CELLS): $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# Shift every lane chain
# simulate_scan comes with the simulator's make include.
scan-sim-lane: $(SCAN_LANE_NETLIST) $(SCAN_LANE_REPORT) $(SCAN_CELLS) tb/scan_shift_tb.sv scripts/scan_shift.py
	@echo "scan: tracing the lane chains in $(SCAN_LANE_NETLIST)"
	@$(SCAN_SCRIPT) trace --netlist $(SCAN_LANE_NETLIST) --top gdma_lane --report $(SCAN_LANE_REPORT) \
	  --models $(SCAN_CELLS) --out $(SCAN_LANE_DIR)
	$(call simulate_scan,$(SCAN_LANE_DIR),$(SCAN_CELLS) $(SCAN_LANE_NETLIST) tb/scan_shift_tb.sv,)
	@$(SCAN_SCRIPT) check --chains $(SCAN_LANE_DIR)/chains.json --streams $(SCAN_LANE_DIR)/streams.txt

# Shift every top chain, through the lanes' own netlists
scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_LANE_REPORT) $(SCAN_CELLS) \
              $(SCAN_MACROS) tb/scan_shift_tb.sv scripts/scan_shift.py
	@echo "scan: tracing the top chains in $(SCAN_TOP_NETLIST) with the lane from $(SCAN_LANE_NETLIST)"
	@$(SCAN_SCRIPT) trace --netlist $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) --top gdma --report $(SCAN_TOP_REPORT) \
	  --block gdma_lane --block-report $(SCAN_LANE_REPORT) --models $(SCAN_CELLS) \
	  --macro $(basename $(notdir $(SCAN_MACROS))) --out $(SCAN_TOP_DIR)
	$(call simulate_scan,$(SCAN_TOP_DIR),$(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) \
	  tb/scan_shift_tb.sv,+define+SCAN_TOP)
	@$(SCAN_SCRIPT) check --chains $(SCAN_TOP_DIR)/chains.json --streams $(SCAN_TOP_DIR)/streams.txt

# Show that the check fails on faulty copies of the lane
# Each fault is listed with the words that the failing run must print.
SCAN_FAULTS := cut:breaks swap:in.the.report enable:FAIL.[(] gate:FAIL.[(] report:unparsed
SCAN_FAULT_DIR := build/scan-lane/faults
test-scan-sim: $(SCAN_LANE_NETLIST) $(SCAN_LANE_REPORT) $(SCAN_CELLS) scripts/scan_faults.py
	@python3 scripts/scan_faults.py --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) --out $(SCAN_FAULT_DIR)
	@for entry in $(foreach fault,$(SCAN_FAULTS),'$(fault)'); do \
	  fault=$${entry%%:*}; words=$${entry#*:}; log=$(SCAN_FAULT_DIR)/$$fault.log; \
	  netlist=$(SCAN_FAULT_DIR)/$$fault.v; [ -f $$netlist ] || netlist=$(SCAN_LANE_NETLIST); \
	  report=$(SCAN_FAULT_DIR)/$$fault.rpt; [ -f $$report ] || report=$(SCAN_LANE_REPORT); \
	  echo "test-scan-sim: running the $$fault fault"; \
	  if $(MAKE) --no-print-directory scan-sim-lane SCAN_LANE_DIR=$(SCAN_FAULT_DIR)/$$fault \
	       SCAN_LANE_NETLIST=$$netlist SCAN_LANE_REPORT=$$report > $$log 2>&1; then \
	    echo "test-scan-sim: FAIL, the check passed the $$fault fault, see $$log"; exit 1; fi; \
	  grep -E "$$words" $$log | head -3 | sed 's/^/  /'; \
	  grep -qE "$$words" $$log || { echo "test-scan-sim: FAIL, the $$fault run failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "test-scan-sim: every fault was caught"
