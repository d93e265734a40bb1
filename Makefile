# Carrollite-GDMA build

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# Synthesis settings
# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx1, and the xp and x1p cells are barred by the platform.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHLx* DLLx* SDF*
SYNTH_VTS = LVT RVT SLVT
SYNTH_EFFORT = medium
SYNTH_LEAK_PRICE = 0.04
SLVT_LIMIT_PCT = 25
HOLD_AREA_LIMIT_PCT = 8

# Pictures come from the open layout tool, which reads DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# The GDS is merged by the layout viewer
GDS_MERGE = klayout -zz -r

include tools/flow.mk tools/equiv.mk
-include mk/*.mk

.DEFAULT_GOAL := all
.PHONY: all FORCE

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on a real edit and not on a fresh checkout or a touched file.
# Each make writes its own temporary file, so two makes that look at one stamp never take each other's file.
define content_stamp
CONTENT_STAMPS += $(1)
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { echo '$(3)'; sha256sum $(2); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

FORCE:

# Lane
LANE_RTL = rtl/gdma_lane.v $(sort $(filter-out rtl/gdma_lane.v,$(wildcard rtl/gdma_lane_*.v))) \
           rtl/gdma_async_fifo.v rtl/gdma_sync.v rtl/gdma_reset_sync.v rtl/gdma_clock_gate.v
LANE_SDC = constraints/gdma_lane.func.sdc
LANE_SYNTH = build/synth-lane
LANE_BUILD = build/lane
LANE_SETTINGS = flow/platform.tcl flow/lane/settings.tcl
LANE_CORNERS = SS TT FF
LANE_VIEWS = $(LANE_BUILD)/views/gdma_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_BUILD)/views/gdma_lane_$(corner).lib \
             $(LANE_BUILD)/views/gdma_lane_$(corner).clock)

.PHONY: synth-lane floorplan-lane gpl-lane place-lane views-lane early-lane design-lane check-floorplan-lane picture-lane \
        check-floorplan-lane-gpl test-flow-checks equiv-lane
synth-lane: $(LANE_SYNTH)/gdma_lane.v
floorplan-lane: $(LANE_BUILD)/pdn.odb
place-lane: $(LANE_BUILD)/place.odb
views-lane: $(LANE_VIEWS)
picture-lane: doc/figures/lane_placed.png

# Synthesize the lane
$(eval $(call content_stamp,$(LANE_SYNTH)/inputs.sha,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE) $(SYNTH_VTS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
$(LANE_SYNTH)/gdma_lane.v: $(LANE_SYNTH)/inputs.sha
	DESIGN_TOP=gdma_lane SYNTH_DIR=$(LANE_SYNTH) RTL_FILES="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) \
	SYNTH_EXTRA_LIBS="" SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(SYNTHESIZE) > $(LANE_SYNTH)/synth.log 2>&1 || { tail -20 $(LANE_SYNTH)/synth.log; exit 1; }
	@grep "^synth:" $(LANE_SYNTH)/synth.log

# Lay out the lane
LANE_LAYOUT_ENV = BUILD_DIR=$(LANE_BUILD) NETLIST=$(LANE_SYNTH)/gdma_lane.v SDC_FILE=$(LANE_SDC)

$(eval $(call content_stamp,$(LANE_BUILD)/floorplan.sha,$(LANE_SYNTH)/gdma_lane.v $(LANE_SDC) $(LANE_SETTINGS) flow/lane/floorplan.tcl flow/lane/pins.tcl,))
$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/floorplan.tcl > $(LANE_BUILD)/floorplan.log 2>&1 || { tail -20 $(LANE_BUILD)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|pins):" $(LANE_BUILD)/floorplan.log

$(eval $(call content_stamp,$(LANE_BUILD)/pdn.sha,$(LANE_BUILD)/floorplan.odb $(LANE_SETTINGS) flow/lane/pdn.tcl,))
$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/pdn.tcl > $(LANE_BUILD)/pdn.log 2>&1 || { tail -20 $(LANE_BUILD)/pdn.log; exit 1; }
	@grep -E "^pdn:" $(LANE_BUILD)/pdn.log

$(eval $(call content_stamp,$(LANE_BUILD)/gpl.sha,$(LANE_BUILD)/pdn.odb $(LANE_SETTINGS) flow/lane/global_place.tcl flow/lane/pins.tcl flow/lane/scan.tcl,))
$(LANE_BUILD)/gpl.odb: $(LANE_BUILD)/gpl.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/global_place.tcl > $(LANE_BUILD)/gpl.log 2>&1 || { tail -20 $(LANE_BUILD)/gpl.log; exit 1; }
	@grep -E "^(scan|gpl):" $(LANE_BUILD)/gpl.log

$(eval $(call content_stamp,$(LANE_BUILD)/place.sha,$(LANE_BUILD)/gpl.odb $(LANE_SDC) $(LANE_SETTINGS) flow/lane/place.tcl,))
$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/place.tcl > $(LANE_BUILD)/place.log 2>&1 || { tail -20 $(LANE_BUILD)/place.log; exit 1; }
	@grep -E "^place:|^(tns|wns|worst)" $(LANE_BUILD)/place.log

# Check the first placement against its constraints, macros and supplies
LANE_MODES_SDC = $(LANE_SDC) constraints/gdma_lane.shift.sdc
gpl-lane: $(LANE_BUILD)/gpl.odb
	@for sdc in $(LANE_MODES_SDC); do \
	  log=$(LANE_BUILD)/gpl_check_$$(basename $$sdc .sdc | sed 's/.*\.//').log; \
	  DB_FILE=$(LANE_BUILD)/gpl.odb SDC_FILE=$$sdc $(LAYOUT) flow/check_placed.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^check:|^  " $$log; \
	  [ $$status -eq 0 ] || { echo "gpl-lane: FAIL with $$sdc, see $$log"; exit 1; }; \
	done

# Show that each check fails on a bad input
test-flow-checks: $(LANE_BUILD)/gpl.odb
	DB_FILE=$(LANE_BUILD)/gpl.odb LAYOUT="$(LAYOUT)" scripts/test_flow_checks.sh

# Prove the first placement equal to the RTL
# Scan is held off, and the scan outputs, which the RTL ties to 0, are left out on both sides.
equiv-lane: $(LANE_BUILD)/gpl.odb
	$(call prove_equivalence,$(LANE_BUILD)/equiv,gdma_lane,$(LANE_RTL),$(LANE_BUILD)/gpl.v,$(LANE_SYNTH)/stages,eclk mclk,scan_out,scan_en)

# Write the lane views for the top
# The views' constraints leave out the port drivers, which would add the slow driver's delay to every arc.
$(LANE_BUILD)/views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(eval $(call content_stamp,$(LANE_BUILD)/views.sha,$(LANE_BUILD)/place.odb $(LANE_BUILD)/views.sdc $(LANE_SETTINGS) flow/lane/views.tcl flow/lane/insertion.tcl,))
$(LANE_BUILD)/views/gdma_lane_%.lib: $(LANE_BUILD)/views.sha
	CORNER=$* VIEW_SDC=$(LANE_BUILD)/views.sdc $(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/views.tcl > $(LANE_BUILD)/views_$*.log 2>&1 || { tail -20 $(LANE_BUILD)/views_$*.log; exit 1; }
	@grep -E "^views:" $(LANE_BUILD)/views_$*.log
$(LANE_BUILD)/views/gdma_lane.lef: $(LANE_BUILD)/views/gdma_lane_SS.lib
$(LANE_BUILD)/views/gdma_lane_%.clock: $(LANE_BUILD)/views/gdma_lane_%.lib
	@test -s $@ || { echo "views: no insertion table $@"; exit 1; }

# Draw the placed lane
# The picture in doc/figures is a copy of this one.
$(LANE_BUILD)/lane_placed.png: $(LANE_BUILD)/place.odb flow/picture.tcl
	DEF_FILE=$(LANE_BUILD)/place.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(LANE_BUILD)/picture.log 2>&1 || { tail -20 $(LANE_BUILD)/picture.log; exit 1; }
doc/figures/lane_placed.png: $(LANE_BUILD)/lane_placed.png
	@mkdir -p $(@D)
	cp $< $@

# Check the lane against its floorplan and scan targets
LANE_FLOORPLAN_CHECK = python3 scripts/check_lane_floorplan.py --floorplan $(LANE_BUILD)/floorplan.def \
  --chains $(LANE_BUILD)/scan_chains.rpt --settings flow/lane/settings.tcl --platform $(PLATFORM_DIR) --slvt-limit $(SLVT_LIMIT_PCT)
check-floorplan-lane: $(LANE_BUILD)/place.odb
	$(LANE_FLOORPLAN_CHECK) --placed $(LANE_BUILD)/place.def
check-floorplan-lane-gpl: $(LANE_BUILD)/gpl.odb
	$(LANE_FLOORPLAN_CHECK) --placed $(LANE_BUILD)/gpl.def

# Sign off the lane's constraints and taps before routing
early-lane: $(LANE_BUILD)/place.odb
	signoff run -j $(THREADS) signoff/gdma_lane.toml --early $(LANE_BUILD)/place.def --out build/signoff-early-lane

design-lane:
	signoff run -j $(THREADS) signoff/gdma_lane.toml --only lock,design --out build/signoff-design-lane

# Build the clock tree, route and write the final views
LANE_LATE_SETTINGS = flow/lane/corners.tcl flow/lane/settings.tcl flow/lane/route_settings.tcl
LANE_ROUTED = route
.PHONY: cts-lane route-lane final-lane signoff-lane clock-report-lane hold-area-lane picture-routed-lane power-sources-lane
cts-lane: $(LANE_BUILD)/cts.odb
route-lane: $(LANE_BUILD)/route.odb
final-lane: $(LANE_BUILD)/final.gds
picture-routed-lane: doc/figures/lane_routed.png

$(eval $(call content_stamp,$(LANE_BUILD)/cts.sha,$(LANE_BUILD)/place.odb $(LANE_SDC) $(LANE_LATE_SETTINGS) flow/lane/cts.tcl,))
$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/cts.tcl > $(LANE_BUILD)/cts.log 2>&1 || { tail -20 $(LANE_BUILD)/cts.log; exit 1; }
	@grep -E "^cts:|^(tns|wns|worst)" $(LANE_BUILD)/cts.log

$(eval $(call content_stamp,$(LANE_BUILD)/grt.sha,$(LANE_BUILD)/cts.odb $(LANE_SDC) $(LANE_LATE_SETTINGS) flow/lane/global_route.tcl,))
$(LANE_BUILD)/grt.odb: $(LANE_BUILD)/grt.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/global_route.tcl > $(LANE_BUILD)/grt.log 2>&1 || { tail -20 $(LANE_BUILD)/grt.log; exit 1; }
	@grep -E "^grt:|^(tns|wns|worst)|GRT-9038|^Total " $(LANE_BUILD)/grt.log

$(eval $(call content_stamp,$(LANE_BUILD)/route.sha,$(LANE_BUILD)/grt.odb $(LANE_SDC) $(LANE_LATE_SETTINGS) flow/lane/route.tcl,))
$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.sha
	$(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/route.tcl > $(LANE_BUILD)/route.log 2>&1 || { tail -20 $(LANE_BUILD)/route.log; exit 1; }
	@grep -E "^route:|Number of violations|ANT-000[12]|DPL-0001" $(LANE_BUILD)/route.log | tail -5

$(eval $(call content_stamp,$(LANE_BUILD)/final.sha,$(LANE_BUILD)/$(LANE_ROUTED).odb $(LANE_SDC) $(LANE_LATE_SETTINGS) flow/lane/final.tcl,$(LANE_ROUTED)))
$(LANE_BUILD)/final.def: $(LANE_BUILD)/final.sha
	ROUTED_STAGE=$(LANE_ROUTED) $(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/final.tcl > $(LANE_BUILD)/final.log 2>&1 || { tail -20 $(LANE_BUILD)/final.log; exit 1; }
	@grep -E "^final:|^(tns|wns|worst)" $(LANE_BUILD)/final.log

# Merge the cells' layouts into the routed DEF
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/gds.py
	DEF_FILE=$< GDS_FILE=$@ $(GDS_MERGE) flow/gds.py > $(LANE_BUILD)/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/gds.log; exit 1; }
	@grep -E "^gds:" $(LANE_BUILD)/gds.log

# Measure the trees and cell shares on the routed lane
clock-report-lane: $(LANE_BUILD)/final.def
	@for corner in $(LANE_CORNERS); do \
	  CORNER=$$corner DB_FILE=$(LANE_BUILD)/final.odb SDC_FILE=$(LANE_SDC) SPEF_FILE=$(LANE_BUILD)/final.spef \
	    REPORT=$(LANE_BUILD)/clock_$$corner.rpt $(LAYOUT) scripts/clock_report.tcl > $(LANE_BUILD)/clock_$$corner.log 2>&1; status=$$?; \
	  grep "^clock:" $(LANE_BUILD)/clock_$$corner.log; \
	  [ $$status -eq 0 ] || { echo "clock-report-lane: FAIL at $$corner, see $(LANE_BUILD)/clock_$$corner.log"; exit 1; }; \
	done
hold-area-lane: $(LANE_BUILD)/final.def
	python3 scripts/hold_area.py --def $< --platform $(PLATFORM_DIR) --hold-limit $(HOLD_AREA_LIMIT_PCT) --slvt-limit $(SLVT_LIMIT_PCT)

# Draw the routed lane
$(LANE_BUILD)/lane_routed.png: $(LANE_BUILD)/final.def flow/picture.tcl
	DEF_FILE=$< IMAGE=$@ $(PICTURE) flow/picture.tcl > $(LANE_BUILD)/picture_routed.log 2>&1 || { tail -20 $(LANE_BUILD)/picture_routed.log; exit 1; }
doc/figures/lane_routed.png: $(LANE_BUILD)/lane_routed.png
	@mkdir -p $(@D)
	cp $< $@

# Feed the lane's supplies where the top's M7 straps cross its M6 straps
# The top's straps of each net repeat every 10.8 um. Over lane 0 (x = 39.312 um in the top) the first VSS strap is
# centred at 5.968 um and the first VDD strap at 6.704 um, and every other copy sees the same pitch at another phase.
LANE_FEED = --pitch 10.8 --first VDD=6.704 VSS=5.968
power-sources-lane: $(LANE_BUILD)/final.def scripts/lane_power_sources.py
	python3 scripts/lane_power_sources.py --def $< $(LANE_FEED) > signoff/gdma_lane.power.toml

# Write the lane views for the top from the routed lane
LANE_FINAL_VIEWS = $(LANE_BUILD)/final_views/gdma_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_BUILD)/final_views/gdma_lane_$(corner).lib \
                   $(LANE_BUILD)/final_views/gdma_lane_$(corner).clock)
.PHONY: final-views-lane
final-views-lane: $(LANE_FINAL_VIEWS)

$(eval $(call content_stamp,$(LANE_BUILD)/final_views.sha,$(LANE_BUILD)/final.def $(LANE_BUILD)/views.sdc $(LANE_SETTINGS) flow/lane/final_views.tcl flow/lane/insertion.tcl,))
$(LANE_BUILD)/final_views/gdma_lane_%.lib: $(LANE_BUILD)/final_views.sha
	CORNER=$* VIEW_SDC=$(LANE_BUILD)/views.sdc VIEW_DIR=$(LANE_BUILD)/final_views $(LANE_LAYOUT_ENV) $(LAYOUT) flow/lane/final_views.tcl > $(LANE_BUILD)/final_views_$*.log 2>&1 || { tail -20 $(LANE_BUILD)/final_views_$*.log; exit 1; }
	@grep -E "^views:" $(LANE_BUILD)/final_views_$*.log
$(LANE_BUILD)/final_views/gdma_lane.lef: $(LANE_BUILD)/final_views/gdma_lane_SS.lib
$(LANE_BUILD)/final_views/gdma_lane_%.clock: $(LANE_BUILD)/final_views/gdma_lane_%.lib
	@test -s $@ || { echo "views: no insertion table $@"; exit 1; }

# Sign off the routed lane
# SIGNOFF_BARS=--release applies the release bars at both levels.
SIGNOFF_BARS ?=
signoff-lane: $(LANE_BUILD)/final.gds
	signoff run -j $(THREADS) $(SIGNOFF_BARS) signoff/gdma_lane.toml --out build/signoff-lane

ALL += $(LANE_VIEWS) $(LANE_BUILD)/lane_placed.png
all: $(ALL)

# Release 1.2, a functional ECO on the routed layouts above
include mk/eco/lane.mk mk/eco/top.mk mk/eco/scripts.mk mk/eco/signoff.mk mk/eco/handoff.mk
