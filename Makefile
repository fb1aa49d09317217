# Madrone-TCD build

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include tb/scan/scan.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/madrone_tcd.toml
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: help ci model-test cases signoff-function early signoff signoff-quick clean

help:
	@echo "make ci               the CI steps (model, bench, synthesis, equivalence, flow to placement, checks)"
	@echo "make model-test       the reference model's tests"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make synth            synthesis"
	@echo "make flow-ci          layout through placement repair, with its checks"
	@echo "make signoff          every stage to GDS and the whole sign-off run"

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/generate_cases.py

# Sign-off groups that need only the sources
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

# Constraints and taps of the placed layout, in every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# Equivalence of the placed, scan-stitched netlist
equiv-flow: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(PLACED_NETLIST)

# Shift through every scan chain of the placed netlist
scan-shift: $(PLACED_NETLIST)

# What CI runs on every landing
CI_STEPS := model-test signoff-function synth equiv flow-ci equiv-flow scan-shift early xcheck
ci:
	scripts/run_steps.sh $(CI_STEPS)

clean:
	rm -rf build/*
