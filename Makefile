# Pieris-LDC build and checks
.DEFAULT_GOAL := test
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/ldc.toml

# FUNCTION
.PHONY: model-test bench test
model-test:
	python3 -m pytest -q tests/model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

test: model-test bench

# LAYOUT THROUGH GLOBAL PLACEMENT
.PHONY: placed
placed: place floorplan-check early

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: test synth equivalence placed
