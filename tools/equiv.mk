# eqcheck runs against the RTL

REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck
EQUIV_BUDGET_S ?= 900
EQUIV_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))
equiv_zeros = $(subst @, ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),$(item):@0))))

# Prove a netlist equal to its RTL
# Arguments: work folder, top, RTL files, netlist, synthesis stages, clocks, ports that the RTL ties off
# and that scan drives, inputs held at 0.
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input one folder below. Only exit 0 is a proof, and 2 can hide a real difference.
define prove_equivalence
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equiv: writing the reference of $(2) from its RTL"
	@$(REFERENCE) --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(7)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	@python3 scripts/strip_netlist.py $(4) $(1)/in/netlist.v $(addprefix --remove-port ,$(7))
	@cp -r $(5) $(1)/in/stages
	@sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(call equiv_list,$(6))|" \
	  -e "s|@HELD@|$(call equiv_zeros,$(8))|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(1)/job.yaml
	@echo "equiv: proving $(4) equal to the RTL of $(2)"
	@cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict:" run.log || tail -20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL, exit $$status (only 0 is a proof), log in $(1)/run.log"; exit 1; fi
	@echo "equiv: $(4) is equal to the RTL of $(2)"
endef
