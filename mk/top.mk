# Top level

TOP_RTL = $(filter-out rtl/gdma_lane%.v,$(sort $(wildcard rtl/*.v)))
TOP_SDC = constraints/gdma.func.sdc
TOP_SYNTH = build/synth-top
TOP_BUILD = build/top
TOP_SETTINGS = flow/platform.tcl flow/top/settings.tcl
TOP_LANE_VIEW_DIR = build/lane/final_views
TOP_LANE_VIEWS = $(TOP_LANE_VIEW_DIR)/gdma_lane.lef $(foreach corner,SS TT FF,$(TOP_LANE_VIEW_DIR)/gdma_lane_$(corner).lib)
# The lane's insertion tables come with its routed views only, and the constraints read them once the tree is built.
TOP_LANE_VIEWS_TIMED = $(TOP_LANE_VIEW_DIR)/gdma_lane.lef $(foreach corner,SS TT FF,$(TOP_LANE_VIEW_DIR)/gdma_lane_$(corner).lib \
                       $(TOP_LANE_VIEW_DIR)/gdma_lane_$(corner).clock)
TOP_SDC_FILES = $(TOP_SDC) constraints/lane_insertion.tcl
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                 $(TOP_LANE_VIEW_DIR)/gdma_lane.lef
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                 $(TOP_LANE_VIEW_DIR)/gdma_lane_SS.lib

# Record a stage's inputs by content
# This file is read before the Makefile defines its own stamp rule, so the top keeps a copy of it, which
# likewise rewrites a stamp only when the content of its inputs changes.
define top_stamp
TOP_STAMPS += $(1)
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { echo '$(3)'; sha256sum $(2); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: synth-top floorplan-top place-top early-top picture-top check-floorplan-top
synth-top: $(TOP_SYNTH)/gdma.v
floorplan-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
picture-top: doc/figures/top_placed.png

# Synthesize the top with the lanes as hardened blocks
$(eval $(call top_stamp,$(TOP_SYNTH)/inputs.sha,$(TOP_RTL) $(TOP_SDC_FILES) $(TOP_LANE_VIEWS) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE) $(SYNTH_VTS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
$(TOP_SYNTH)/gdma.v: $(TOP_SYNTH)/inputs.sha
	DESIGN_TOP=gdma SYNTH_DIR=$(TOP_SYNTH) RTL_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_EXTRA_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(SYNTHESIZE) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep "^synth:" $(TOP_SYNTH)/synth.log

# Lay out the top
TOP_LAYOUT_ENV = BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_SYNTH)/gdma.v SDC_FILE=$(TOP_SDC) \
                 MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)"

$(eval $(call top_stamp,$(TOP_BUILD)/floorplan.sha,$(TOP_SYNTH)/gdma.v $(TOP_SDC_FILES) $(TOP_SETTINGS) $(TOP_MACRO_LEFS) flow/top/floorplan.tcl flow/top/taps.tcl,))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(TOP_LAYOUT_ENV) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -E "^floorplan:" $(TOP_BUILD)/floorplan.log

$(eval $(call top_stamp,$(TOP_BUILD)/pdn.sha,$(TOP_BUILD)/floorplan.odb $(TOP_SETTINGS) flow/top/pdn.tcl,))
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha
	$(TOP_LAYOUT_ENV) $(LAYOUT) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || { tail -20 $(TOP_BUILD)/pdn.log; exit 1; }
	@grep -E "^pdn:" $(TOP_BUILD)/pdn.log

$(eval $(call top_stamp,$(TOP_BUILD)/place.sha,$(TOP_BUILD)/pdn.odb $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/top/place.tcl flow/top/scan.tcl flow/lane/scan.tcl,))
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha
	$(TOP_LAYOUT_ENV) $(LAYOUT) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E "^(scan|place):|^(tns|wns|worst)" $(TOP_BUILD)/place.log

# Draw the placed top
# The picture in doc/figures is a copy of this one.
$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	DEF_FILE=$(TOP_BUILD)/place.def IMAGE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" $(PICTURE) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
doc/figures/top_placed.png: $(TOP_BUILD)/top_placed.png
	@mkdir -p $(@D)
	cp $< $@

# Check the top against its floorplan and scan targets
check-floorplan-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_top_floorplan.py --floorplan $(TOP_BUILD)/floorplan.def --placed $(TOP_BUILD)/place.def \
	  --chains $(TOP_BUILD)/scan_chains.rpt --settings flow/top/settings.tcl --lef $(TOP_MACRO_LEFS) --platform $(PLATFORM_DIR)

# Sign off the top's constraints and taps before routing
early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/gdma.toml --early $(TOP_BUILD)/place.def --out build/signoff-early-top


# Build the clock tree, route and write the final layout
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
TOP_LATE_SETTINGS = flow/lane/corners.tcl flow/top/corners.tcl $(TOP_SETTINGS) flow/top/route_settings.tcl
TOP_LATE_ENV = $(TOP_LAYOUT_ENV) SRAM_LIBS="$(TOP_SRAM_LIBS)" LANE_VIEW_DIR=$(TOP_LANE_VIEW_DIR)
.PHONY: cts-top grt-top route-top final-top
cts-top: $(TOP_BUILD)/cts.odb
grt-top: $(TOP_BUILD)/grt.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.gds

$(eval $(call top_stamp,$(TOP_BUILD)/cts.sha,$(TOP_BUILD)/place.odb $(TOP_SDC_FILES) $(TOP_LANE_VIEWS_TIMED) $(TOP_LATE_SETTINGS) flow/top/cts.tcl,))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha
	$(TOP_LATE_ENV) $(LAYOUT) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1 || { tail -20 $(TOP_BUILD)/cts.log; exit 1; }
	@grep -E "^cts:|^(tns|wns|worst)" $(TOP_BUILD)/cts.log | grep -v " on .*from its nearest flop"

$(eval $(call top_stamp,$(TOP_BUILD)/grt.sha,$(TOP_BUILD)/cts.odb $(TOP_SDC_FILES) $(TOP_LATE_SETTINGS) flow/top/global_route.tcl,))
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.sha
	$(TOP_LATE_ENV) $(LAYOUT) flow/top/global_route.tcl > $(TOP_BUILD)/grt.log 2>&1 || { tail -20 $(TOP_BUILD)/grt.log; exit 1; }
	@grep -E "^grt:|^(tns|wns|worst)|GRT-9038|^Total " $(TOP_BUILD)/grt.log

$(eval $(call top_stamp,$(TOP_BUILD)/route.sha,$(TOP_BUILD)/grt.odb $(TOP_SDC_FILES) $(TOP_LATE_SETTINGS) flow/top/route.tcl,))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha
	$(TOP_LATE_ENV) $(LAYOUT) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1 || { tail -20 $(TOP_BUILD)/route.log; exit 1; }
	@grep -E "^route:|Number of violations|DPL-0001" $(TOP_BUILD)/route.log | tail -5

$(eval $(call top_stamp,$(TOP_BUILD)/eco.sha,$(TOP_BUILD)/route.odb $(TOP_SDC_FILES) $(TOP_LATE_SETTINGS) flow/top/eco.tcl tools/routed_repair.tcl,))
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sha
	$(TOP_LATE_ENV) $(LAYOUT) flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1 || { tail -20 $(TOP_BUILD)/eco.log; exit 1; }
	@grep -E "^eco:|Number of violations" $(TOP_BUILD)/eco.log | tail -3

# Swap SLVT cells back where the paths keep their setup margin
$(eval $(call top_stamp,$(TOP_BUILD)/vt.sha,$(TOP_BUILD)/eco.odb $(TOP_SDC_FILES) $(TOP_LATE_SETTINGS) flow/top/vt_swap.tcl,))
$(TOP_BUILD)/vt.odb: $(TOP_BUILD)/vt.sha
	$(TOP_LATE_ENV) $(LAYOUT) flow/top/vt_swap.tcl > $(TOP_BUILD)/vt.log 2>&1 || { tail -20 $(TOP_BUILD)/vt.log; exit 1; }
	@grep -E "^vt: (before|swapped|worst|FAIL)" $(TOP_BUILD)/vt.log

TOP_ROUTED = vt
$(eval $(call top_stamp,$(TOP_BUILD)/final.sha,$(TOP_BUILD)/$(TOP_ROUTED).odb $(TOP_SDC_FILES) $(TOP_LATE_SETTINGS) flow/top/final.tcl,$(TOP_ROUTED)))
$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.sha
	ROUTED_STAGE=$(TOP_ROUTED) $(TOP_LATE_ENV) $(LAYOUT) flow/top/final.tcl > $(TOP_BUILD)/final.log 2>&1 || { tail -20 $(TOP_BUILD)/final.log; exit 1; }
	@grep -E "^final:|^(tns|wns|worst)" $(TOP_BUILD)/final.log

# Merge the cells' and the lane's layouts into the routed DEF
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def build/lane/final.gds flow/gds.py
	TOP_CELL=gdma DEF_FILE=$< GDS_FILE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_GDS=build/lane/final.gds \
	  $(GDS_MERGE) flow/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep -E "^gds:" $(TOP_BUILD)/gds.log

# Draw the routed top
.PHONY: picture-routed-top
picture-routed-top: doc/figures/top_routed.png
$(TOP_BUILD)/top_routed.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	DEF_FILE=$< IMAGE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" $(PICTURE) flow/top/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1 || { tail -20 $(TOP_BUILD)/picture_routed.log; exit 1; }
doc/figures/top_routed.png: $(TOP_BUILD)/top_routed.png
	@mkdir -p $(@D)
	cp $< $@

# Prove the placed top equal to its RTL
# The lanes and the SRAMs stand as cells of their Liberty views on both sides, named by real path because
# the check runs in its own folder and refuses symbolic links.
.PHONY: equiv-top
equiv-top: EQUIV_LIBS += $(realpath $(TOP_MACRO_LIBS))
equiv-top: $(TOP_BUILD)/place.odb
	$(call prove_equivalence,$(TOP_BUILD)/equiv,gdma,$(TOP_RTL),$(TOP_BUILD)/place.v,$(TOP_SYNTH)/stages,eclk mclk rclk,scan_out,scan_en)
