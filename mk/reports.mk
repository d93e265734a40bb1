# Reports on the routed top: hold cells, cell growth and clock trees

REPORTS_BUILD = build/reports
REPORT_MODES = func shift
REPORT_CORNERS = SS TT FF
HOLD_CLASSES_ENV = TOP_DB=$(TOP_BUILD)/final.odb TOP_SPEF=$(TOP_BUILD)/final.spef MACRO_LEFS="$(TOP_MACRO_LEFS)" \
                   SRAM_LIBS="$(TOP_SRAM_LIBS)" LANE_VIEW_DIR=$(TOP_LANE_VIEW_DIR)
CELL_GROWTH = python3 scripts/cell_growth.py --platform $(PLATFORM_DIR) --macro-lef $(TOP_MACRO_LEFS)

.PHONY: hold-classes-top cell-growth-top clock-report-flat power-groups-top test-report-checks

# Sort the top's hold cells by the paths they fix, and time hold without them
hold-classes-top:
	@failed=""; \
	for mode in $(REPORT_MODES); do \
	  out=$(REPORTS_BUILD)/hold; mkdir -p $$out; \
	  echo "hold-classes-top: $$mode"; \
	  MODE=$$mode SDC_FILE=constraints/gdma.$$mode.sdc REPORT_DIR=$$out $(HOLD_CLASSES_ENV) \
	    $(LAYOUT) scripts/hold_classes.tcl > $$out/$$mode.log 2>&1 || failed="$$failed $$mode"; \
	  grep -E "^hold_classes: (FAIL|without|[a-z]+ [A-Z]+ with|[a-z -]+ +[0-9]+ )" $$out/$$mode.log; \
	done; \
	[ -z "$$failed" ] || { echo "hold-classes-top: FAIL in$$failed, see $(REPORTS_BUILD)/hold/MODE.log"; exit 1; }

# Count the top's cells from synthesis to the routed layout
cell-growth-top:
	@mkdir -p $(REPORTS_BUILD)
	$(CELL_GROWTH) --synth $(TOP_SYNTH)/gdma.v --stage place=$(TOP_BUILD)/place.def --stage cts=$(TOP_BUILD)/cts.def \
	  --stage routed=$(TOP_BUILD)/final.def > $(REPORTS_BUILD)/cell_growth.rpt; status=$$?; \
	  cat $(REPORTS_BUILD)/cell_growth.rpt; exit $$status

# Measure the clock trees of the top and its lanes at each corner
clock-report-flat:
	@failed=""; \
	for corner in $(REPORT_CORNERS); do \
	  out=$(REPORTS_BUILD)/clock; mkdir -p $$out; \
	  CORNER=$$corner CLOCK_DIR=$$out SDC_FILE=constraints/gdma.func.sdc $(FLAT_ENV) \
	    $(LAYOUT) scripts/flat_clock.tcl > $$out/clock_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -E "^flat_clock: ($$corner|FAIL|pass)" $$out/clock_$$corner.log; \
	done; \
	[ -z "$$failed" ] || { echo "clock-report-flat: FAIL at$$failed, see $(REPORTS_BUILD)/clock/clock_CORNER.log"; exit 1; }

# Group the top's power on the workload by kind of cell, from the sign-off's power report
POWER_UNITS = u_shared_tlb u_walk_queue u_registers u_dealer u_context_table
power-groups-top:
	python3 scripts/power_groups.py $(SIGNOFF_TOP_OUT)/power/instances.tsv --units $(POWER_UNITS)

# Show that each report fails on a bad input
test-report-checks:
	$(FLAT_ENV) $(HOLD_CLASSES_ENV) TOP_SYNTH=$(TOP_SYNTH) TOP_BUILD=$(TOP_BUILD) LAYOUT="$(LAYOUT)" \
	  CELL_GROWTH="$(CELL_GROWTH)" scripts/test_report_checks.sh
