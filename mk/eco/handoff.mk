# Hand-off set of release 1.2, from the ECO layouts

# The release 1.1 target runs on the ECO's folders. The stamps cover the frozen stages of release 1.1 that
# the ECO starts from and every ECO stage after them.
ECO_HANDOFF_STAMPS = $(LANE_SYNTH)/inputs.sha:$(LANE_SYNTH)/gdma_lane.v \
  $(foreach stage,floorplan pdn gpl place cts grt route,$(FROZEN_LANE_BUILD)/$(stage).sha:$(FROZEN_LANE_BUILD)/$(stage).odb) \
  $(FROZEN_LANE_BUILD)/final.sha:$(FROZEN_LANE_BUILD)/final.def \
  $(TOP_SYNTH)/inputs.sha:$(TOP_SYNTH)/gdma.v \
  $(foreach stage,floorplan pdn place cts grt route eco vt,$(FROZEN_TOP_BUILD)/$(stage).sha:$(FROZEN_TOP_BUILD)/$(stage).odb) \
  $(FROZEN_TOP_BUILD)/final.sha:$(FROZEN_TOP_BUILD)/final.def \
  $(ECO_DIR)/rtl.sha:$(ECO_RTL_DIR)/.patched \
  $(ECO_LANE_SYNTH)/inputs.sha:$(ECO_LANE_SYNTH)/gdma_lane.v \
  $(ECO_LANE_BUILD)/patch.sha:$(ECO_LANE_BUILD)/patch.tcl $(ECO_LANE_BUILD)/eco.sha:$(ECO_LANE_BUILD)/eco.odb \
  $(ECO_LANE_BUILD)/fix.sha:$(ECO_LANE_BUILD)/fix.odb \
  $(ECO_LANE_BUILD)/final.sha:$(ECO_LANE_BUILD)/final.def \
  $(ECO_LANE_BUILD)/final_views.sha:$(ECO_LANE_BUILD)/final_views/gdma_lane_FF.lib \
  $(ECO_TOP_SYNTH)/inputs.sha:$(ECO_TOP_SYNTH)/gdma.v \
  $(ECO_TOP_BUILD)/patch.sha:$(ECO_TOP_BUILD)/patch.tcl $(ECO_TOP_BUILD)/eco.sha:$(ECO_TOP_BUILD)/eco.odb \
  $(ECO_TOP_BUILD)/fix.sha:$(ECO_TOP_BUILD)/fix.odb \
  $(ECO_TOP_BUILD)/final.sha:$(ECO_TOP_BUILD)/final.def
ECO_HANDOFF_REPORTS = $(subst $(HANDOFF_WORK)/,build/handoff-work-eco/,$(subst build/reports/,build/reports-eco/,$(HANDOFF_REPORTS)))

.PHONY: handoff-eco
handoff-eco: $(ECO_LANE_BUILD)/final.gds $(ECO_TOP_BUILD)/final.gds $(ECO_LANE_VIEWS)
	@$(MAKE) --no-print-directory $(ECO_HOLD) handoff $(ECO_ON_TOP) FLAT_BUILD=build/flat-eco REPORTS_BUILD=build/reports-eco \
	  HANDOFF_WORK=build/handoff-work-eco HANDOFF_STAMPS="$(ECO_HANDOFF_STAMPS)" HANDOFF_REPORTS="$(ECO_HANDOFF_REPORTS)"
