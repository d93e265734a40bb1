# Release 1.2: functional ECO on the routed layouts of release 1.1

# The frozen levels' folders, named apart from LANE_BUILD and TOP_BUILD, which the runs of the project's
# scripts on the ECO layouts override
FROZEN_LANE_BUILD := build/lane
FROZEN_TOP_BUILD := build/top
ECO_DIR = build/eco
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_TB_DIR = $(ECO_DIR)/tb
ECO_RTL_FILES = $(wildcard rtl/*.v rtl/*.vlt)
ECO_TB_FILES = $(wildcard tb/*)

# Record a stage's inputs by content
# Like the Makefile's own stamps, but listed apart, so that the sign-off steps can hold the frozen
# stages while the ECO stages still follow their inputs.
define eco_stamp
ECO_STAMPS += $(1)
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { echo '$(3)'; sha256sum $(2); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

# Apply the RTL and testbench patches to copies
# The frozen rtl/ and tb/ stay as release 1.1 left them.
$(eval $(call eco_stamp,$(ECO_DIR)/rtl.sha,$(ECO_RTL_FILES) eco/rtl.patch,))
$(ECO_RTL_DIR)/.patched: $(ECO_DIR)/rtl.sha
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR) && cp -r rtl $(ECO_RTL_DIR)
	cd $(ECO_DIR) && patch -s -p0 < $(CURDIR)/eco/rtl.patch
	@touch $@
	@echo "eco: patched RTL in $(ECO_RTL_DIR)"

$(eval $(call eco_stamp,$(ECO_DIR)/tb.sha,$(ECO_TB_FILES) eco/tb.patch,))
$(ECO_TB_DIR)/.patched: $(ECO_DIR)/tb.sha
	rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_DIR) && cp -r tb $(ECO_TB_DIR)
	cd $(ECO_DIR) && patch -s -p0 < $(CURDIR)/eco/tb.patch
	@touch $@
	@echo "eco: patched testbench in $(ECO_TB_DIR)"

.PHONY: eco-rtl eco-tb eco-designs
eco-rtl: $(ECO_RTL_DIR)/.patched
eco-tb: $(ECO_TB_DIR)/.patched

# Describe each ECO design on the patched copies
# The sign-off allows a bench twelve runs, so each new test runs after a related test of release 1.1 in one
# simulation, from a fresh reset.
ECO_BENCH_RUNS = workload,workload_null,workload_null_tiles shapes,hits_null,malformed_descriptor faults,hits_fault,invalidate_fault \
                 invalidate,hits_invalidate ereset,hits_ereset mreset rreset backpressure,hits_stall window,hits_evict \
                 micro_tlb,window_hits,stlb_misses ring,revision latency
ECO_DESIGNS = $(ECO_DIR)/gdma.json $(ECO_DIR)/gdma_lane.json
eco-designs: $(ECO_DESIGNS)
$(ECO_DIR)/%.json: designs/%.json scripts/eco_design.py $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched mk/eco/lane.mk
	python3 scripts/eco_design.py $< $@ --folder $(ECO_DIR) --runs $(ECO_BENCH_RUNS)

# Lane ECO
ECO_LANE_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(LANE_RTL))
ECO_LANE_SYNTH = build/synth-lane-eco
ECO_LANE_BUILD = build/lane-eco
ECO_LANE_ENV = BUILD_DIR=$(ECO_LANE_BUILD) NETLIST=$(ECO_LANE_SYNTH)/gdma_lane.v SDC_FILE=$(LANE_SDC)

.PHONY: synth-lane-eco patch-lane-eco eco-lane fix-lane-eco final-lane-eco final-views-lane-eco signoff-lane-eco
synth-lane-eco: $(ECO_LANE_SYNTH)/gdma_lane.v
patch-lane-eco: $(ECO_LANE_BUILD)/patch.tcl
eco-lane: $(ECO_LANE_BUILD)/eco.odb
fix-lane-eco: $(ECO_LANE_BUILD)/fix.odb
final-lane-eco: $(ECO_LANE_BUILD)/final.gds

# Synthesize the patched lane with the frozen lane's settings
$(eval $(call eco_stamp,$(ECO_LANE_SYNTH)/inputs.sha,$(ECO_RTL_DIR)/.patched $(LANE_RTL) eco/rtl.patch $(LANE_SDC) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE) $(SYNTH_VTS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
$(ECO_LANE_SYNTH)/gdma_lane.v: $(ECO_LANE_SYNTH)/inputs.sha
	DESIGN_TOP=gdma_lane SYNTH_DIR=$(ECO_LANE_SYNTH) RTL_FILES="$(ECO_LANE_RTL)" SYNTH_SDC=$(LANE_SDC) \
	SYNTH_EXTRA_LIBS="" SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(SYNTHESIZE) > $(ECO_LANE_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_LANE_SYNTH)/synth.log; exit 1; }
	@grep "^synth:" $(ECO_LANE_SYNTH)/synth.log

# Find what the patched netlist adds to the frozen routed lane
# The frozen lane's netlist and DEF come from its final stage, and its chain report from its placement.
$(eval $(call eco_stamp,$(ECO_LANE_BUILD)/patch.sha,$(FROZEN_LANE_BUILD)/final.def $(ECO_LANE_SYNTH)/gdma_lane.v scripts/eco_patch.py,))
$(ECO_LANE_BUILD)/patch.tcl: $(ECO_LANE_BUILD)/patch.sha
	python3 scripts/eco_patch.py --level lane --frozen $(FROZEN_LANE_BUILD)/final.v --frozen-def $(FROZEN_LANE_BUILD)/final.def \
	  --new $(ECO_LANE_SYNTH)/gdma_lane.v --chains $(FROZEN_LANE_BUILD)/scan_chains.rpt \
	  --chains-out $(ECO_LANE_BUILD)/scan_chains.rpt --out $@ --platform $(PLATFORM_DIR) \
	  > $(ECO_LANE_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/patch.log; exit 1; }
	@grep "^eco:" $(ECO_LANE_BUILD)/patch.log | tail -4

# Prove the patched netlist equal to the patched RTL before it is laid out
# The patch's own check compares values under patterns, which a rare difference can pass.
.PHONY: equiv-patch-lane-eco
equiv-patch-lane-eco: $(ECO_LANE_BUILD)/patch.tcl
	python3 scripts/eco_patch.py --level lane --frozen $(FROZEN_LANE_BUILD)/final.v --frozen-def $(FROZEN_LANE_BUILD)/final.def \
	  --new $(ECO_LANE_SYNTH)/gdma_lane.v --chains $(FROZEN_LANE_BUILD)/scan_chains.rpt \
	  --chains-out $(ECO_LANE_BUILD)/equiv-patch.chains --out $(ECO_LANE_BUILD)/equiv-patch.tcl --platform $(PLATFORM_DIR) \
	  --netlist-out $(ECO_LANE_BUILD)/patched.v > $(ECO_LANE_BUILD)/equiv-patch.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/equiv-patch.log; exit 1; }
	@cmp -s $(ECO_LANE_BUILD)/equiv-patch.tcl $(ECO_LANE_BUILD)/patch.tcl || { echo "equiv-patch-lane-eco: the patch changed"; exit 1; }
	$(call prove_equivalence,$(ECO_LANE_BUILD)/equiv-patch,gdma_lane,$(ECO_LANE_RTL),$(ECO_LANE_BUILD)/patched.v,$(ECO_LANE_SYNTH)/stages,eclk mclk,scan_out,scan_en)

# Show that the patch's check fails on a patch that leaves out the copied cones
.PHONY: test-patch-lane-eco
test-patch-lane-eco: $(ECO_LANE_SYNTH)/gdma_lane.v
	@mkdir -p $(ECO_LANE_BUILD)/test-patch
	@if python3 scripts/eco_patch.py --level lane --frozen $(FROZEN_LANE_BUILD)/final.v --frozen-def $(FROZEN_LANE_BUILD)/final.def \
	  --new $(ECO_LANE_SYNTH)/gdma_lane.v --chains $(FROZEN_LANE_BUILD)/scan_chains.rpt --no-general \
	  --chains-out $(ECO_LANE_BUILD)/test-patch/scan_chains.rpt --out $(ECO_LANE_BUILD)/test-patch/patch.tcl --platform $(PLATFORM_DIR) \
	  > $(ECO_LANE_BUILD)/test-patch/patch.log 2>&1; \
	  then echo "test-patch-lane-eco: FAIL, a patch without the copied cones passed its check"; exit 1; fi
	@grep -E "^eco: check: .*, [1-9][0-9]* differ$$" $(ECO_LANE_BUILD)/test-patch/patch.log \
	  || { echo "test-patch-lane-eco: FAIL, the script stopped before its check"; tail -3 $(ECO_LANE_BUILD)/test-patch/patch.log; exit 1; }
	@echo "test-patch-lane-eco: PASS, a patch without the copied cones fails its check"

# Add the new cells to the routed lane, place and route them
$(eval $(call eco_stamp,$(ECO_LANE_BUILD)/eco.sha,$(FROZEN_LANE_BUILD)/$(LANE_ROUTED).odb $(ECO_LANE_BUILD)/patch.tcl $(LANE_SDC) \
  $(LANE_LATE_SETTINGS) flow/lane/eco.tcl flow/eco_edit.tcl tools/eco_route.tcl,))
$(ECO_LANE_BUILD)/eco.odb: $(ECO_LANE_BUILD)/eco.sha
	FROZEN_DB=$(FROZEN_LANE_BUILD)/$(LANE_ROUTED).odb ECO_PATCH=$(ECO_LANE_BUILD)/patch.tcl $(ECO_LANE_ENV) \
	  $(LAYOUT) flow/lane/eco.tcl > $(ECO_LANE_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/eco.log; exit 1; }
	@grep -E "^eco:" $(ECO_LANE_BUILD)/eco.log

# Buffer the outputs whose edge is slow, on the routed ECO lane
$(eval $(call eco_stamp,$(ECO_LANE_BUILD)/fix.sha,$(ECO_LANE_BUILD)/eco.odb $(LANE_SDC) $(LANE_LATE_SETTINGS) \
  flow/lane/functional_fix.tcl flow/eco_edit.tcl tools/eco_route.tcl tools/routed_repair.tcl,eco))
$(ECO_LANE_BUILD)/fix.odb: $(ECO_LANE_BUILD)/fix.sha
	$(ECO_LANE_ENV) $(LAYOUT) flow/lane/functional_fix.tcl > $(ECO_LANE_BUILD)/fix.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/fix.log; exit 1; }
	@grep -E "^eco:" $(ECO_LANE_BUILD)/fix.log

# Extract, time and write the ECO lane as the frozen lane's final stage does
$(eval $(call eco_stamp,$(ECO_LANE_BUILD)/final.sha,$(ECO_LANE_BUILD)/fix.odb $(LANE_SDC) $(LANE_LATE_SETTINGS) flow/lane/final.tcl,fix))
$(ECO_LANE_BUILD)/final.def: $(ECO_LANE_BUILD)/final.sha
	ROUTED_STAGE=fix $(ECO_LANE_ENV) $(LAYOUT) flow/lane/final.tcl > $(ECO_LANE_BUILD)/final.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/final.log; exit 1; }
	@grep -E "^final:|^(tns|wns|worst)" $(ECO_LANE_BUILD)/final.log

$(ECO_LANE_BUILD)/final.gds: $(ECO_LANE_BUILD)/final.def flow/gds.py
	DEF_FILE=$< GDS_FILE=$@ $(GDS_MERGE) flow/gds.py > $(ECO_LANE_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/gds.log; exit 1; }
	@grep -E "^gds:" $(ECO_LANE_BUILD)/gds.log

# Write the ECO lane's views for the top, one corner a session
ECO_LANE_VIEWS = $(ECO_LANE_BUILD)/final_views/gdma_lane.lef $(foreach corner,$(LANE_CORNERS),$(ECO_LANE_BUILD)/final_views/gdma_lane_$(corner).lib \
                 $(ECO_LANE_BUILD)/final_views/gdma_lane_$(corner).clock)
final-views-lane-eco: $(ECO_LANE_VIEWS)

$(eval $(call eco_stamp,$(ECO_LANE_BUILD)/final_views.sha,$(ECO_LANE_BUILD)/final.def $(FROZEN_LANE_BUILD)/views.sdc $(LANE_SETTINGS) flow/lane/final_views.tcl flow/lane/insertion.tcl,))
$(ECO_LANE_BUILD)/final_views/gdma_lane_%.lib: $(ECO_LANE_BUILD)/final_views.sha
	CORNER=$* VIEW_SDC=$(FROZEN_LANE_BUILD)/views.sdc VIEW_DIR=$(ECO_LANE_BUILD)/final_views $(ECO_LANE_ENV) $(LAYOUT) flow/lane/final_views.tcl \
	  > $(ECO_LANE_BUILD)/final_views_$*.log 2>&1 || { tail -20 $(ECO_LANE_BUILD)/final_views_$*.log; exit 1; }
	@grep -E "^views:" $(ECO_LANE_BUILD)/final_views_$*.log
$(ECO_LANE_BUILD)/final_views/gdma_lane.lef: $(ECO_LANE_BUILD)/final_views/gdma_lane_SS.lib
$(ECO_LANE_BUILD)/final_views/gdma_lane_%.clock: $(ECO_LANE_BUILD)/final_views/gdma_lane_%.lib
	@test -s $@ || { echo "views: no insertion table $@"; exit 1; }

# Show that the ECO left the lane's pins as they were
.PHONY: pins-lane-eco test-pins-lane-eco
pins-lane-eco: $(ECO_LANE_BUILD)/final_views/gdma_lane.lef $(FROZEN_LANE_BUILD)/final_views/gdma_lane.lef
	python3 scripts/compare_pins.py $(FROZEN_LANE_BUILD)/final_views/gdma_lane.lef $(ECO_LANE_BUILD)/final_views/gdma_lane.lef
test-pins-lane-eco: $(FROZEN_LANE_BUILD)/final_views/gdma_lane.lef
	@sed '0,/RECT /s/RECT  *\([0-9.]*\) /RECT 0.001 /' $(FROZEN_LANE_BUILD)/final_views/gdma_lane.lef > $(ECO_LANE_BUILD)/moved_pin.lef
	@if python3 scripts/compare_pins.py $(FROZEN_LANE_BUILD)/final_views/gdma_lane.lef $(ECO_LANE_BUILD)/moved_pin.lef > $(ECO_LANE_BUILD)/moved_pin.log 2>&1; \
	  then echo "test-pins-lane-eco: FAIL, a moved pin shape passed"; exit 1; \
	  else grep "^pins:" $(ECO_LANE_BUILD)/moved_pin.log | tail -2; echo "test-pins-lane-eco: PASS, a moved pin shape fails"; fi

# Check the ECO lane against its floorplan and scan targets
check-floorplan-lane-eco: $(ECO_LANE_BUILD)/final.def
	python3 scripts/check_lane_floorplan.py --floorplan $(FROZEN_LANE_BUILD)/floorplan.def --chains $(ECO_LANE_BUILD)/scan_chains.rpt \
	  --settings flow/lane/settings.tcl --platform $(PLATFORM_DIR) --slvt-limit $(SLVT_LIMIT_PCT) --placed $(ECO_LANE_BUILD)/final.def

# Sign off the ECO lane
signoff-lane-eco: $(ECO_LANE_BUILD)/final.gds $(ECO_DESIGNS)
	signoff run -j $(THREADS) $(SIGNOFF_BARS) signoff/gdma_lane_eco.toml --out build/signoff-lane-eco
