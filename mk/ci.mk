# Continuous integration

# The top is synthesized on the placed lane's views, so CI needs no lane routing.
CI_LANE_VIEWS = $(LANE_BUILD)/views

# The top's bench is judged with its mutants and coverage.
CI_TOP_CHECKS ?= lock,design,bench,coverage,mutants
# The ECO configurations' bench and mutants run on the patched copies, and the GDS compare of release 1.1
# is shown to fail on a changed file.
CI_ECO_CHECKS ?= lock,design,bench,mutants
# The flow through global placement and its checks, one after another
CI_FLOW_STEPS = test-compare-release-1.1 gpl-lane equiv-lane early-lane synth-top early-top \
                check-floorplan-lane-gpl test-flow-checks scan-sim-lane-gpl test-scan-sim-gpl

# Run the top's two bench and mutant runs side by side with the lane's, which the flow follows
# Members joined by + share the cores by the weight after the colon. The top's mutant runs take about 2.5 times
# as long as the lane's, so each gets twice the lane's share.
comma = ,
CI_GROUP = design-top:2+design-top-eco:2+design-lane-eco,$(subst $(eval) ,$(comma),$(strip $(CI_FLOW_STEPS))):1
CI_STEPS ?= lock design-lane eco-designs $(CI_GROUP)

.PHONY: ci
ci:
	@CI_STEPS="$(CI_STEPS)" CI_TOP_CHECKS="$(CI_TOP_CHECKS)" CI_ECO_CHECKS="$(CI_ECO_CHECKS)" CI_LANE_DEF=$(LANE_BUILD)/gpl.def CI_LANE_VIEWS=$(CI_LANE_VIEWS) \
	  CI_TOP_NETLIST=$(TOP_SYNTH)/gdma.v scripts/ci_steps.sh

# Shift the lane's chains in its globally placed netlist, where they are first stitched
.PHONY: scan-sim-lane-gpl test-scan-sim-gpl
scan-sim-lane-gpl: build/lane/gpl.odb
	@$(MAKE) --no-print-directory scan-sim-lane SCAN_LANE_NETLIST=$(LANE_BUILD)/gpl.v SCAN_LANE_DIR=build/scan-lane-gpl
test-scan-sim-gpl: build/lane/gpl.odb
	@$(MAKE) --no-print-directory test-scan-sim SCAN_LANE_NETLIST=$(LANE_BUILD)/gpl.v SCAN_FAULT_DIR=build/scan-lane-gpl/faults
