# Flat timing and the top's hold cells

FLAT_BUILD = build/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS TT FF
TOP_HOLD_AREA_LIMIT_PCT = 10
FLAT_ENV = TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
           LANE_NETLIST=$(LANE_BUILD)/final.v LANE_SPEF=$(LANE_BUILD)/final.spef \
           LANE_VIEW_DIR=$(TOP_LANE_VIEW_DIR) FLAT_SDC=constraints/gdma.flat.sdc SRAM_LEFS="$(filter-out $(TOP_LANE_VIEW_DIR)/%,$(TOP_MACRO_LEFS))" SRAM_LIBS="$(TOP_SRAM_LIBS)"

.PHONY: flat-timing hold-area-top test-flat-checks

# Time the routed top and lanes as one netlist
# Each mode and corner has a session of its own. Every session runs, and the target fails after the last if any failed.
flat-timing:
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_BUILD)/$${mode}_$$corner; mkdir -p $$out; \
	    echo "flat-timing: $$mode $$corner"; \
	    MODE=$$mode CORNER=$$corner SDC_FILE=constraints/gdma.$$mode.sdc FLAT_DIR=$$out $(FLAT_ENV) \
	      $(LAYOUT) scripts/flat_timing.tcl > $$out/flat.log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep -E "^flat: (FAIL|clock |  earliest|[a-z]+ [A-Z]+ setup )" $$out/flat.log; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "flat-timing: FAIL at$$failed, see $(FLAT_BUILD)/MODE_CORNER/flat.log"; exit 1; }

# Measure the top's hold cells
# The SRAMs and lanes are macros, so they are left out of the standard-cell area.
hold-area-top:
	python3 scripts/hold_area.py --def $(TOP_BUILD)/final.def --platform $(PLATFORM_DIR) --macro-lef $(TOP_MACRO_LEFS) \
	  --hold-limit $(TOP_HOLD_AREA_LIMIT_PCT) --slvt-limit $(SLVT_LIMIT_PCT)

# Show that each flat check fails on a bad input
test-flat-checks:
	$(FLAT_ENV) TOP_DEF=$(TOP_BUILD)/final.def MACRO_LEFS="$(TOP_MACRO_LEFS)" LAYOUT="$(LAYOUT)" \
	  TOP_HOLD_AREA_LIMIT_PCT=$(TOP_HOLD_AREA_LIMIT_PCT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) scripts/test_flat_checks.sh
