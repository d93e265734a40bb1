# Continuous integration

# The top is synthesized on the placed lane's views, so CI needs no lane routing.
CI_LANE_VIEWS = $(LANE_BUILD)/views

# The top's checks grow with its bench: mutants join once the bench passes, and coverage at RTL freeze.
CI_TOP_CHECKS ?= lock,design,bench
CI_STEPS ?= lock design-top design-lane gpl-lane equiv-lane early-lane synth-top early-top \
            check-floorplan-lane-gpl test-flow-checks

.PHONY: ci
ci:
	@CI_STEPS="$(CI_STEPS)" CI_TOP_CHECKS="$(CI_TOP_CHECKS)" CI_LANE_DEF=$(LANE_BUILD)/gpl.def CI_LANE_VIEWS=$(CI_LANE_VIEWS) \
	  CI_TOP_NETLIST=$(TOP_SYNTH)/gdma.v scripts/ci_steps.sh
