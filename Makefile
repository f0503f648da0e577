# Pieris-LDC build and checks
.DEFAULT_GOAL := test
SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/ldc.toml

# FUNCTION
.PHONY: model-test bench test
model-test:
	python3 -m pytest -q tests/model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

test: model-test bench

.PHONY: mutants coverage
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j 4

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j 4

# LAYOUT THROUGH GLOBAL PLACEMENT
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected supplies fail.
.PHONY: placed-checks placed
placed-checks: $(FLOW_RESULTS)/3_3_place_gp.odb flow/placed_checks.tcl
	FLOW_DB=$< $(LAYOUT_RUN) flow/placed_checks.tcl

placed: place placed-checks floorplan-check early

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: test synth equivalence placed
