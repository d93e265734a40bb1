# Sign-off of every level

SIGNOFF_LANE_OUT = build/signoff-lane
SIGNOFF_TOP_OUT = build/signoff-top
SIGNOFF_STEPS_DIR = build/signoff-steps
SIGNOFF_SCRIPTS = clock-report-lane hold-area-lane scan-sim-lane hold-area-top flat-timing clock-report-flat \
                  hold-classes-top scan-sim-top xcheck
SIGNOFF_JOBS ?= 4
SIGNOFF_LANE_THREADS ?= 4
SIGNOFF_LAYOUT_THREADS = 8
SIGNOFF_TOP_THREADS ?= 10
SIGNOFF_SCRIPT_THREADS ?= 2

.PHONY: signoff signoff-top signoff-steps

# Sign off the routed top
# The top reads the lane's GDS, views and sign-off report, so the lane is signed off first.
signoff-top: build/top/final.gds
	signoff run -j $(THREADS) $(SIGNOFF_BARS) signoff/gdma.toml --out $(SIGNOFF_TOP_OUT)

# Keep the steps off each other's stages
# Steps run side by side, and each step's make would otherwise check every stamp of the layouts that it reads
# and could rerun a stage while another step reads its output. So each step's make takes the stamps of the
# levels that are already built as final (make -o): the lane's in every step, the top's once final-top is done.
SIGNOFF_LANE_BUILT = $(addprefix -o ,$(CONTENT_STAMPS) $(SCAN_CELLS))
SIGNOFF_ALL_BUILT = $(SIGNOFF_LANE_BUILT) $(addprefix -o ,$(TOP_STAMPS))

# Run one step and note its verdict and wall time
# A step that fails leaves its verdict and lets the others run; the target fails at the end.
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "signoff: $(1) started"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(3) $(1) THREADS=$(2) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	printf "%s\t%s\t%d\t%d\n" $(1) $$verdict $$seconds $(2) > $(SIGNOFF_STEPS_DIR)/$(1).done; \
	echo "signoff: $(1) $$verdict in $$seconds s"
endef

$(SIGNOFF_STEPS_DIR)/signoff-lane.done:
	$(call signoff_step,signoff-lane,$(SIGNOFF_LANE_THREADS),$(SIGNOFF_LANE_BUILT))
$(SIGNOFF_STEPS_DIR)/final-top.done:
	$(call signoff_step,final-top,$(SIGNOFF_LAYOUT_THREADS),$(SIGNOFF_LANE_BUILT))
$(SIGNOFF_STEPS_DIR)/signoff-top.done: $(SIGNOFF_STEPS_DIR)/signoff-lane.done $(SIGNOFF_STEPS_DIR)/final-top.done
	$(call signoff_step,signoff-top,$(SIGNOFF_TOP_THREADS),$(SIGNOFF_ALL_BUILT))
$(foreach script,$(SIGNOFF_SCRIPTS),$(SIGNOFF_STEPS_DIR)/$(script).done): $(SIGNOFF_STEPS_DIR)/%.done: \
    $(SIGNOFF_STEPS_DIR)/final-top.done
	$(call signoff_step,$*,$(SIGNOFF_SCRIPT_THREADS),$(SIGNOFF_ALL_BUILT))

SIGNOFF_DONE = $(foreach step,signoff-lane final-top signoff-top $(SIGNOFF_SCRIPTS),$(SIGNOFF_STEPS_DIR)/$(step).done)
signoff-steps: $(SIGNOFF_DONE)

# Rebuild both levels to GDS, run the sign-off command on each and then the own scripts
# The lane and all its views are built first. Its sign-off then runs beside the top's build, and the own scripts beside each other
# and beside the top's sign-off, SIGNOFF_JOBS steps at a time. Every step runs, and the target fails at the end
# if any failed.
SIGNOFF_LANE_VIEWS = build/lane/final_views/gdma_lane.lef \
  $(foreach corner,SS TT FF,build/lane/final_views/gdma_lane_$(corner).lib build/lane/final_views/gdma_lane_$(corner).clock)
signoff: build/lane/final.gds $(SIGNOFF_LANE_VIEWS) $(SCAN_CELLS)
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps; \
	echo "signoff: $$(( $$(date +%s) - start )) s in all"
	@printf "step\tverdict\tseconds\tthreads\n" > $(SIGNOFF_STEPS_DIR)/times.tsv
	@cat $(SIGNOFF_DONE) >> $(SIGNOFF_STEPS_DIR)/times.tsv
	@cat $(SIGNOFF_STEPS_DIR)/times.tsv
	@if grep -q "	FAIL	" $(SIGNOFF_STEPS_DIR)/times.tsv; then echo "signoff: FAIL, see $(SIGNOFF_STEPS_DIR)/STEP.log"; exit 1; fi
	@echo "signoff: every step passed"

ALL += build/lane/final.gds build/lane/final_views/gdma_lane_FF.lib build/top/final.gds
