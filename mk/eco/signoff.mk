# Release 1.2 sign-off: the rebuilt release 1.1, the ECO on it and the project's scripts on the ECO layouts

SIGNOFF_SCRIPTS = check-floorplan-lane-eco pins-lane-eco clock-report-lane-eco hold-area-lane-eco scan-sim-lane-eco \
                  hold-area-top-eco flat-timing-eco clock-report-flat-eco hold-classes-top-eco scan-sim-top-eco xcheck-eco
ECO_TOP_STAMPS = $(filter $(ECO_TOP_BUILD)/% $(ECO_TOP_SYNTH)/%,$(ECO_STAMPS))
ECO_LANE_STAMPS = $(filter-out $(ECO_TOP_STAMPS),$(ECO_STAMPS))
.PHONY: signoff signoff-steps

# Release 1.1 is rebuilt and compared; the ECO is built on it and signed off
$(SIGNOFF_STEPS_DIR)/final-top.done:
	$(call signoff_step,final-top,$(SIGNOFF_LAYOUT_THREADS),$(SIGNOFF_LANE_BUILT))
$(SIGNOFF_STEPS_DIR)/compare-release-1.1.done: $(SIGNOFF_STEPS_DIR)/final-top.done
	$(call signoff_step,compare-release-1.1,1,$(SIGNOFF_TOP_BUILT))
$(SIGNOFF_STEPS_DIR)/signoff-lane-eco.done:
	$(call signoff_step,signoff-lane-eco,$(SIGNOFF_LANE_THREADS),$(SIGNOFF_LANE_BUILT))
$(SIGNOFF_STEPS_DIR)/final-top-eco.done: $(SIGNOFF_STEPS_DIR)/final-top.done
	$(call signoff_step,final-top-eco,$(SIGNOFF_LAYOUT_THREADS),$(SIGNOFF_TOP_BUILT))
$(SIGNOFF_STEPS_DIR)/signoff-top-eco.done: $(SIGNOFF_STEPS_DIR)/signoff-lane-eco.done $(SIGNOFF_STEPS_DIR)/final-top-eco.done
	$(call signoff_step,signoff-top-eco,$(SIGNOFF_TOP_THREADS),$(SIGNOFF_ALL_BUILT))
$(foreach script,$(SIGNOFF_SCRIPTS),$(SIGNOFF_STEPS_DIR)/$(script).done): $(SIGNOFF_STEPS_DIR)/%.done: \
    $(SIGNOFF_STEPS_DIR)/final-top-eco.done
	$(call signoff_step,$*,$(SIGNOFF_SCRIPT_THREADS),$(SIGNOFF_ALL_BUILT))

SIGNOFF_STEPS = final-top compare-release-1.1 signoff-lane-eco final-top-eco signoff-top-eco $(SIGNOFF_SCRIPTS)
SIGNOFF_DONE = $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_STEPS_DIR)/$(step).done)
signoff-steps: $(SIGNOFF_DONE)

# Rebuild release 1.1, compare its GDS with the release record, build the ECO on it, run the sign-off command on
# both ECO levels and then the project's scripts on the ECO layouts
# The configurations of release 1.1 are not signed off again here: their layouts are compared by GDS. The lane of
# 1.1, the ECO lane and all their views are built first. The steps then run SIGNOFF_JOBS at a time. Every step
# runs, and the target fails at the end if any failed.
SIGNOFF_LANE_VIEWS = build/lane/final_views/gdma_lane.lef \
  $(foreach corner,SS TT FF,build/lane/final_views/gdma_lane_$(corner).lib build/lane/final_views/gdma_lane_$(corner).clock)
signoff: build/lane/final.gds $(SIGNOFF_LANE_VIEWS) $(SCAN_CELLS) $(ECO_LANE_BUILD)/final.gds $(ECO_LANE_VIEWS) $(ECO_DESIGNS)
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps; \
	echo "signoff: $$(( $$(date +%s) - start )) s in all"
	@printf "step\tverdict\tseconds\tthreads\n" > $(SIGNOFF_STEPS_DIR)/times.tsv
	@cat $(SIGNOFF_DONE) >> $(SIGNOFF_STEPS_DIR)/times.tsv
	@cat $(SIGNOFF_STEPS_DIR)/times.tsv
	@if grep -q "	FAIL	" $(SIGNOFF_STEPS_DIR)/times.tsv; then echo "signoff: FAIL, see $(SIGNOFF_STEPS_DIR)/STEP.log"; exit 1; fi
	@echo "signoff: every step passed"

