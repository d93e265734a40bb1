# Sign-off of every level

SIGNOFF_LANE_OUT = build/signoff-lane
SIGNOFF_TOP_OUT = build/signoff-top
SIGNOFF_SCRIPTS = clock-report-lane hold-area-lane scan-sim-lane hold-area-top flat-timing scan-sim-top xcheck

.PHONY: signoff signoff-top

# Sign off the routed top
# The top reads the lane's GDS, views and sign-off report, so the lane is signed off first.
signoff-top: build/top/final.gds
	signoff run -j $(THREADS) signoff/gdma.toml --out $(SIGNOFF_TOP_OUT)

# Rebuild both levels to GDS, run the sign-off command on each and then the own scripts
# Every step runs, and the target fails at the end if any of them failed.
signoff: build/lane/final.gds build/lane/final_views/gdma_lane_FF.lib build/top/final.gds
	@failed=""; \
	for step in signoff-lane signoff-top $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "signoff: FAIL at$$failed"; exit 1; }; \
	echo "signoff: every step passed"

ALL += build/lane/final.gds build/lane/final_views/gdma_lane_FF.lib build/top/final.gds
