# Hand-off set

HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_NETLISTS = $(foreach level,gdma_lane gdma,$(HANDOFF_WORK)/netlist/$(level).v $(HANDOFF_WORK)/netlist/$(level).lvs.v)
HANDOFF_LAYOUTS = $(LANE_BUILD)/final.def $(TOP_BUILD)/final.def

.PHONY: handoff handoff-hold test-handoff

# The stages are defined after this file is read, so prerequisites name their files in full.

# Write the routed netlists for timing and for LVS
$(HANDOFF_WORK)/netlist/gdma_lane.v: build/lane/final.def scripts/handoff_netlists.tcl
	@mkdir -p $(@D)
	LEVEL=gdma_lane DB_FILE=$(LANE_BUILD)/final.odb TIMING_NETLIST=$@ LVS_NETLIST=$(@D)/gdma_lane.lvs.v \
	  $(LAYOUT) scripts/handoff_netlists.tcl > $(@D)/gdma_lane.log 2>&1 || { rm -f $@; tail -20 $(@D)/gdma_lane.log; exit 1; }
	@grep "^netlists:" $(@D)/gdma_lane.log
$(HANDOFF_WORK)/netlist/gdma_lane.lvs.v: $(HANDOFF_WORK)/netlist/gdma_lane.v

$(HANDOFF_WORK)/netlist/gdma.v: build/top/final.def scripts/handoff_netlists.tcl
	@mkdir -p $(@D)
	LEVEL=gdma DB_FILE=$(TOP_BUILD)/final.odb MACRO_LEFS="$(TOP_MACRO_LEFS)" TIMING_NETLIST=$@ LVS_NETLIST=$(@D)/gdma.lvs.v \
	  $(LAYOUT) scripts/handoff_netlists.tcl > $(@D)/gdma.log 2>&1 || { rm -f $@; tail -20 $(@D)/gdma.log; exit 1; }
	@grep "^netlists:" $(@D)/gdma.log
$(HANDOFF_WORK)/netlist/gdma.lvs.v: $(HANDOFF_WORK)/netlist/gdma.v

# Report hold of each level alone
# Every session runs, and the target fails after the last if any failed. The top reads the lane's view of
# the same corner.
handoff-hold:
	@rm -rf $(HANDOFF_WORK)/hold; mkdir -p $(HANDOFF_WORK)/hold; failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    for level in gdma_lane gdma; do \
	      if [ $$level = gdma ]; then \
	        build=$(TOP_BUILD); lefs="$(TOP_MACRO_LEFS)"; libs="$(TOP_SRAM_LIBS) $(TOP_LANE_VIEW_DIR)/gdma_lane_$$corner.lib"; \
	      else \
	        build=$(LANE_BUILD); lefs=""; libs=""; \
	      fi; \
	      name=$${level}_$${mode}_$$corner; \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner DB_FILE=$$build/final.odb SPEF_FILE=$$build/final.spef \
	        SDC_FILE=constraints/$$level.$$mode.sdc MACRO_LEFS="$$lefs" MACRO_LIBS="$$libs" \
	        REPORT=$(HANDOFF_WORK)/hold/$$name.rpt $(LAYOUT) scripts/handoff_hold.tcl \
	        > $(HANDOFF_WORK)/hold/$$name.log 2>&1 || failed="$$failed $$name"; \
	      grep -E "^hold: (FAIL|[a-z_]+ [a-z]+ [A-Z]+ worst)" $(HANDOFF_WORK)/hold/$$name.log; \
	    done; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "handoff-hold: FAIL at$$failed, see $(HANDOFF_WORK)/hold/NAME.log"; exit 1; }

# Assemble the hand-off set
# Each step runs and its exit code is recorded. Flat timing and the hold-cell counts still deliver their
# reports when a check fails, while the level hold reports and the clock-tree report must end cleanly.
HANDOFF_STEPS = handoff-hold flat-timing clock-report-flat hold-area-lane hold-area-top
HANDOFF_STAMPS = $(LANE_SYNTH)/inputs.sha:$(LANE_SYNTH)/gdma_lane.v \
  $(foreach stage,floorplan pdn gpl place cts grt route,$(LANE_BUILD)/$(stage).sha:$(LANE_BUILD)/$(stage).odb) \
  $(LANE_BUILD)/final.sha:$(LANE_BUILD)/final.def $(LANE_BUILD)/final_views.sha:$(LANE_BUILD)/final_views/gdma_lane_FF.lib \
  $(TOP_SYNTH)/inputs.sha:$(TOP_SYNTH)/gdma.v \
  $(foreach stage,floorplan pdn place cts grt route eco vt,$(TOP_BUILD)/$(stage).sha:$(TOP_BUILD)/$(stage).odb) \
  $(TOP_BUILD)/final.sha:$(TOP_BUILD)/final.def
HANDOFF_FILES = \
  final-lane@$(LANE_BUILD)/final.gds@gds/gdma_lane.gds \
  final-top@$(TOP_BUILD)/final.gds@gds/gdma.gds \
  $(foreach level,gdma_lane gdma,handoff@$(HANDOFF_WORK)/netlist/$(level).v@netlist/$(level).v \
                                 handoff@$(HANDOFF_WORK)/netlist/$(level).lvs.v@netlist/$(level).lvs.v) \
  $(foreach corner,$(HANDOFF_CORNERS),final-lane@$(LANE_BUILD)/final.spef@spef/gdma_lane_$(corner).spef \
                                      final-top@$(TOP_BUILD)/final.spef@spef/gdma_$(corner).spef) \
  $(foreach sdc,gdma_lane.func gdma_lane.shift gdma.func gdma.shift gdma.flat,handoff@constraints/$(sdc).sdc@constraints/$(sdc).sdc) \
  handoff@constraints/lane_insertion.tcl@constraints/lane_insertion.tcl \
  final-views-lane@$(LANE_BUILD)/final_views/gdma_lane.lef@lane_abstract/gdma_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),\
    final-views-lane@$(LANE_BUILD)/final_views/gdma_lane_$(corner).lib@lane_abstract/gdma_lane_$(corner).lib \
    final-views-lane@$(LANE_BUILD)/final_views/gdma_lane_$(corner).clock@lane_abstract/gdma_lane_$(corner).clock)
HANDOFF_REPORTS = \
  $(foreach level,gdma_lane gdma,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    handoff-hold@$(HANDOFF_WORK)/hold/$(level)_$(mode)_$(corner).rpt@reports/hold/$(level)_$(mode)_$(corner).rpt))) \
  $(foreach corner,$(HANDOFF_CORNERS),clock-report-flat@build/reports/clock/clock_$(corner).rpt@reports/clock/clock_$(corner).rpt) \
  hold-area-lane@$(HANDOFF_WORK)/steps/hold-area-lane.log@reports/hold_area_gdma_lane.rpt \
  hold-area-top@$(HANDOFF_WORK)/steps/hold-area-top.log@reports/hold_area_gdma.rpt
HANDOFF_FLAT = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  flat-timing@$(FLAT_BUILD)/$(mode)_$(corner)@reports/hold/flat_$(mode)_$(corner).rpt))

# Lines that each report must hold, as regular expressions without spaces
HANDOFF_EXPECT = \
  $(foreach level,gdma_lane gdma,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    reports/hold/$(level)_$(mode)_$(corner).rpt@^worst\s+slack\s+[-+][0-9.]+\sps$$))) \
  $(foreach level,gdma_lane gdma,reports/hold_area_$(level).rpt@^hold_area:\s(pass|FAIL):\shold\scells\s[0-9.]+% \
                                 reports/hold_area_$(level).rpt@^hold_area:\s(pass|FAIL):\sSLVT\s[0-9.]+%)
handoff_words = $(subst @, ,$(1))

handoff: build/lane/final.gds build/top/final.gds $(foreach corner,SS TT FF,build/lane/final_views/gdma_lane_$(corner).lib) \
         $(HANDOFF_NETLISTS)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/steps; mkdir -p $(HANDOFF_WORK)/steps; \
	for step in $(HANDOFF_STEPS); do \
	  echo "handoff: $$step"; \
	  $(MAKE) --no-print-directory $$step > $(HANDOFF_WORK)/steps/$$step.log 2>&1; \
	  echo $$? > $(HANDOFF_WORK)/steps/$$step.status; \
	  grep -E "FAIL|No rule|^hold: [a-z_]+ [a-z]+ [A-Z]+ worst|^flat: [a-z]+ [A-Z]+ setup|^hold_area: " \
	    $(HANDOFF_WORK)/steps/$$step.log | sed 's/^/  /'; \
	done
	@python3 scripts/handoff.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --layouts $(HANDOFF_LAYOUTS) \
	  $(foreach step,flat-timing hold-area-lane hold-area-top,--step $(step)) \
	  $(foreach step,handoff-hold clock-report-flat,--required $(step)) \
	  $(foreach pair,$(HANDOFF_STAMPS),--stamp $(subst :, ,$(pair))) \
	  $(foreach item,$(HANDOFF_FILES),--copy $(call handoff_words,$(item))) \
	  $(foreach item,$(HANDOFF_REPORTS),--report $(call handoff_words,$(item))) \
	  $(foreach item,$(HANDOFF_FLAT),--flat $(call handoff_words,$(item))) \
	  $(foreach item,$(HANDOFF_EXPECT),--expect $(firstword $(call handoff_words,$(item))) '$(lastword $(call handoff_words,$(item)))')

# Show that each hand-off check fails on a bad input
test-handoff: build/lane/final.def
	@LAYOUT="$(LAYOUT)" scripts/handoff_test.sh
