# Pieris-LDC build and checks
.DEFAULT_GOAL := test
SHELL := /bin/bash

# CONTENT STAMPS
# A long stage depends on a stamp that holds a digest of its inputs. The stamp is rewritten only when the
# digest changes, so new file dates alone, as in a fresh checkout, start no stage again.
.PHONY: FORCE
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "new inputs: $@"; fi
endef

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/handoff.mk
include flow/ir.mk
include mk/integration.mk
include mk/mutant_proofs.mk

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
# Constraints that match nothing, unconstrained endpoints, illegal macros or cells and unconnected supplies
# fail, on the legalized placement that the placed DEF comes from.
.PHONY: placed-checks placed
placed-checks: $(FLOW_RESULTS)/3_place.odb flow/placed_checks.tcl
	FLOW_DB=$< $(LAYOUT_RUN) flow/placed_checks.tcl

placed: place placed-checks floorplan-check early

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks of that layout: the layout
# figures that sign-off does not judge, the floorplan and chain check, and the netlist simulations.
FINAL_DEF = $(FLOW_WORK)/results/final.def
FINAL_NETLIST = $(FLOW_WORK)/results/final.v

$(FLOW_WORK)/final_report_%.txt: $(FINAL_DEF) flow/stage_report.tcl constraints/ldc_%.sdc \
    $(FLOW_PARASITICS)/slow.spef $(FLOW_PARASITICS)/fast.spef
	FLOW_DB=$(FLOW_FINAL)/6_final.odb FLOW_PARASITICS=$(FLOW_PARASITICS) LDC_SDC=constraints/ldc_$*.sdc FLOW_REPORT=$@ \
	    $(LAYOUT_RUN) flow/stage_report.tcl > $(FLOW_WORK)/final_report_$*.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/final_report_$*.log; exit 1)

.PHONY: layout-limits signoff
layout-limits: $(FLOW_WORK)/final_report_func.txt
	python3 checks/layout_limits.py $<

SIGNOFF_ARGS ?=
signoff: $(FINAL_DEF) $(FLOW_WORK)/results/final.gds $(FINAL_NETLIST) parasitics
	verdict=0; own=0; \
	signoff run $(SIGNOFF_CONFIG) -j 6 --out build/signoff/ldc $(SIGNOFF_ARGS) || verdict=1; \
	$(MAKE) layout-limits || own=1; \
	python3 checks/floorplan_check.py --def $(FINAL_DEF) --config flow/config.mk --final || own=1; \
	$(MAKE) ir-mbist || own=1; \
	$(MAKE) netsim NETLIST=$(FINAL_NETLIST) || own=1; \
	$(MAKE) sim-sram-pins NETLIST=$(FINAL_NETLIST) || own=1; \
	if [ $$own -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	if [ $$verdict -ne 0 ]; then echo "the sign-off run failed: see its verdict above"; fi; \
	exit $$((verdict | own))

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: test synth equivalence placed
