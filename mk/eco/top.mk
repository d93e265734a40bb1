# Top ECO

ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
ECO_TOP_SYNTH = build/synth-top-eco
ECO_TOP_BUILD = build/top-eco
ECO_LANE_VIEW_DIR = $(ECO_LANE_BUILD)/final_views
ECO_TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(ECO_LANE_VIEW_DIR)/gdma_lane.lef
ECO_TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                     $(ECO_LANE_VIEW_DIR)/gdma_lane_SS.lib
ECO_TOP_ENV = BUILD_DIR=$(ECO_TOP_BUILD) NETLIST=$(ECO_TOP_SYNTH)/gdma.v SDC_FILE=$(TOP_SDC) \
              MACRO_LEFS="$(ECO_TOP_MACRO_LEFS)" MACRO_LIBS="$(ECO_TOP_MACRO_LIBS)" SRAM_LIBS="$(TOP_SRAM_LIBS)" \
              LANE_VIEW_DIR=$(ECO_LANE_VIEW_DIR)

.PHONY: synth-top-eco patch-top-eco eco-top final-top-eco signoff-top-eco
synth-top-eco: $(ECO_TOP_SYNTH)/gdma.v
patch-top-eco: $(ECO_TOP_BUILD)/patch.tcl
eco-top: $(ECO_TOP_BUILD)/eco.odb
final-top-eco: $(ECO_TOP_BUILD)/final.gds

# Synthesize the patched top on the ECO lane's views
$(eval $(call eco_stamp,$(ECO_TOP_SYNTH)/inputs.sha,$(ECO_RTL_DIR)/.patched $(TOP_RTL) eco/rtl.patch $(TOP_SDC_FILES) $(ECO_LANE_VIEWS) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE) $(SYNTH_VTS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
$(ECO_TOP_SYNTH)/gdma.v: $(ECO_TOP_SYNTH)/inputs.sha
	DESIGN_TOP=gdma SYNTH_DIR=$(ECO_TOP_SYNTH) RTL_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_EXTRA_LIBS="$(ECO_TOP_MACRO_LIBS)" SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	$(SYNTHESIZE) > $(ECO_TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_TOP_SYNTH)/synth.log; exit 1; }
	@grep "^synth:" $(ECO_TOP_SYNTH)/synth.log

# Find what the patched netlist changes in the frozen routed top
# The macros' views give their pin directions. The frozen top's chain report comes from its placement.
# A new cell more than 15 um from every pin of a frozen net that it reads takes that net through a new
# buffer beside it, because a long new branch slows frozen paths that the repair may not buffer. A frozen
# net of equal value is reused only if it reads the same registers and ports, because two such nets agreed
# under every pattern and differed in the sign-off's equivalence check.
ECO_TOP_PATCH_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                     $(FROZEN_LANE_BUILD)/final_views/gdma_lane_SS.lib
$(eval $(call eco_stamp,$(ECO_TOP_BUILD)/patch.sha,$(FROZEN_TOP_BUILD)/final.def $(FROZEN_TOP_BUILD)/scan_chains.rpt $(ECO_TOP_SYNTH)/gdma.v scripts/eco_patch.py mk/eco/top.mk,))
$(ECO_TOP_BUILD)/patch.tcl: $(ECO_TOP_BUILD)/patch.sha
	python3 scripts/eco_patch.py --level top --frozen $(FROZEN_TOP_BUILD)/final.v --frozen-def $(FROZEN_TOP_BUILD)/final.def \
	  --new $(ECO_TOP_SYNTH)/gdma.v --chains $(FROZEN_TOP_BUILD)/scan_chains.rpt --chains-out $(ECO_TOP_BUILD)/scan_chains.rpt \
	  $(addprefix --macro-lib ,$(ECO_TOP_PATCH_LIBS)) --support-check --far-read 15 --out $@ --platform $(PLATFORM_DIR) \
	  > $(ECO_TOP_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/patch.log; exit 1; }
	@grep "^eco:" $(ECO_TOP_BUILD)/patch.log | tail -6

# Add the new cells to the routed top on the ECO lane's views, place and route them
$(eval $(call eco_stamp,$(ECO_TOP_BUILD)/eco.sha,$(FROZEN_TOP_BUILD)/$(TOP_ROUTED).odb $(ECO_TOP_BUILD)/patch.tcl $(TOP_SDC_FILES) \
  $(ECO_LANE_VIEWS) $(TOP_LATE_SETTINGS) flow/top/functional_eco.tcl flow/eco_edit.tcl tools/eco_route.tcl tools/routed_repair.tcl,))
$(ECO_TOP_BUILD)/eco.odb: $(ECO_TOP_BUILD)/eco.sha
	FROZEN_DB=$(FROZEN_TOP_BUILD)/$(TOP_ROUTED).odb ECO_PATCH=$(ECO_TOP_BUILD)/patch.tcl $(ECO_TOP_ENV) \
	  $(LAYOUT) flow/top/functional_eco.tcl > $(ECO_TOP_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/eco.log; exit 1; }
	@grep -E "^eco:" $(ECO_TOP_BUILD)/eco.log

# Buffer the nets of the paths that still miss setup, on the routed ECO top
$(eval $(call eco_stamp,$(ECO_TOP_BUILD)/fix.sha,$(ECO_TOP_BUILD)/eco.odb $(TOP_SDC_FILES) $(ECO_LANE_VIEWS) $(TOP_LATE_SETTINGS) \
  flow/top/functional_fix.tcl flow/eco_edit.tcl tools/routed_repair.tcl,eco))
$(ECO_TOP_BUILD)/fix.odb: $(ECO_TOP_BUILD)/fix.sha
	$(ECO_TOP_ENV) $(LAYOUT) flow/top/functional_fix.tcl > $(ECO_TOP_BUILD)/fix.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/fix.log; exit 1; }
	@grep -E "^eco:" $(ECO_TOP_BUILD)/fix.log

# Extract, time and write the ECO top as the frozen top's final stage does
$(eval $(call eco_stamp,$(ECO_TOP_BUILD)/final.sha,$(ECO_TOP_BUILD)/fix.odb $(TOP_SDC_FILES) $(ECO_LANE_VIEWS) $(TOP_LATE_SETTINGS) flow/top/final.tcl,fix))
$(ECO_TOP_BUILD)/final.def: $(ECO_TOP_BUILD)/final.sha
	ROUTED_STAGE=fix $(ECO_TOP_ENV) $(LAYOUT) flow/top/final.tcl > $(ECO_TOP_BUILD)/final.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/final.log; exit 1; }
	@grep -E "^final:|^(tns|wns|worst)" $(ECO_TOP_BUILD)/final.log

# Merge the cells' and the ECO lane's layouts into the routed DEF
$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/final.def $(ECO_LANE_BUILD)/final.gds flow/gds.py
	TOP_CELL=gdma DEF_FILE=$< GDS_FILE=$@ MACRO_LEFS="$(ECO_TOP_MACRO_LEFS)" MACRO_GDS=$(ECO_LANE_BUILD)/final.gds \
	  $(GDS_MERGE) flow/gds.py > $(ECO_TOP_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/gds.log; exit 1; }
	@grep -E "^gds:" $(ECO_TOP_BUILD)/gds.log

# Sign off the ECO top
signoff-top-eco: $(ECO_TOP_BUILD)/final.gds $(ECO_DESIGNS)
	signoff run -j $(THREADS) $(SIGNOFF_BARS) signoff/gdma_eco.toml --out build/signoff-top-eco
