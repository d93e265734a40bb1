# Sign-off of every level

SIGNOFF_LANE_OUT = build/signoff-lane
SIGNOFF_TOP_OUT = build/signoff-top
SIGNOFF_STEPS_DIR = build/signoff-steps
SIGNOFF_JOBS ?= 4
SIGNOFF_LANE_THREADS ?= 4
SIGNOFF_LAYOUT_THREADS = 8
SIGNOFF_TOP_THREADS ?= 10
SIGNOFF_SCRIPT_THREADS ?= 2

.PHONY: signoff-top

# Sign off the routed top of release 1.1
# The top reads the lane's GDS, views and sign-off report, so the lane is signed off first.
signoff-top: build/top/final.gds
	signoff run -j $(THREADS) $(SIGNOFF_BARS) signoff/gdma.toml --out $(SIGNOFF_TOP_OUT)

# Keep the steps off each other's stages
# Steps run side by side, and each step's make would otherwise check every stamp of the layouts that it reads
# and could rerun a stage while another step reads its output. So each step's make takes the stamps of the
# stages that are already built as final (make -o): the lane's and the ECO lane's in every step, the top's
# once final-top is done, and the ECO top's once final-top-eco is done.
SIGNOFF_LANE_BUILT = $(addprefix -o ,$(CONTENT_STAMPS) $(SCAN_CELLS) $(ECO_LANE_STAMPS))
SIGNOFF_TOP_BUILT = $(SIGNOFF_LANE_BUILT) $(addprefix -o ,$(TOP_STAMPS))
SIGNOFF_ALL_BUILT = $(SIGNOFF_TOP_BUILT) $(addprefix -o ,$(ECO_TOP_STAMPS))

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

ALL += build/lane/final.gds build/lane/final_views/gdma_lane_FF.lib build/top/final.gds
