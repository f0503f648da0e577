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

# RELEASES
# Release 2.0 is a new base layout from its own RTL and flow. LDC16 (RELEASE=16) is its derivative with
# sixteen containers per port, from the same RTL and layout scripts in an outline of its own. Release 1.2
# is the first base layout, and release 1.3 a metal-only ECO of it from the newest RTL of that base,
# signed off as release 1.4; both build from frozen copies (rtl/release_1 and flow/). Release 1.5 is an ECO
# revision of release 1.4's database, whose RTL is release 1.3's with the patch in eco/. RELEASE picks the
# one that the layout, the sign-off, the own checks and the hand-off read. FLOW_SRC holds the release's
# layout settings and FLOW_HOOKS its own scripts; the others come from flow/.
RELEASE ?= 2.0
override RELEASE := $(if $(filter 1.4,$(RELEASE)),1.3,$(RELEASE))
ifeq ($(RELEASE),2.0)
RTL_LIST = rtl/files.f
SYNTH_DIR = build/synth_2_0
FLOW_WORK = build/flow_2_0
FLOW_SRC = flow_2_0
FLOW_HOOKS = flow_2_0
else ifeq ($(RELEASE),16)
RTL_LIST = rtl/files_16.f
SYNTH_DIR = build/synth_16
FLOW_WORK = build/flow_16
FLOW_SRC = flow_16
FLOW_HOOKS = flow_2_0
else
RTL_LIST = rtl/release_1/files_1_2.f
SYNTH_DIR = build/synth
FLOW_WORK = build/flow
FLOW_SRC = flow
FLOW_HOOKS = flow
endif
# Release 2.0 and LDC16 share a base: clock gates, held map entries, spares and revision on one layer.
BASE_2_0 = $(filter 2.0 16,$(RELEASE))
SYNTH_1_3_DIR = build/synth_1_3
RTL_1_5_DIR = build/rtl_1_5
SYNTH_1_5_DIR = build/synth_1_5
SIGNOFF_CONFIG_2.0 = signoff/ldc_2_0.toml
SIGNOFF_CONFIG_16 = signoff/ldc16.toml
SIGNOFF_CONFIG_1.2 = signoff/ldc_1_2.toml
SIGNOFF_CONFIG_1.3 = signoff/ldc.toml
SIGNOFF_CONFIG_1.5 = signoff/ldc_1_5.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(RELEASE))
DESIGN_2.0 = design.json
DESIGN_16 = design_16.json
DESIGN_1.2 = design_1_2.json
DESIGN_1.3 = design_1_3.json
DESIGN_1.5 = design_1_5.json
RTL_LIST_2.0 = rtl/files.f
RTL_LIST_16 = rtl/files_16.f
CONTAINERS_2.0 = 12
CONTAINERS_16 = 16
# LDC16 splits its clock gates at 100 um groups (flow_16/config.mk); legal placement and repair move
# registers after the split, and its placed layout kept every register within 378 um of its gate, so
# the check holds it to 400 um. Release 2.0 keeps the check's default.
GATE_LIMIT_16 = GATE_LIMIT_UM=400
# Names in generated text, and LDC16's integration notes, a document of their own.
RELEASE_NAME = $(if $(filter 16,$(RELEASE)),LDC16,release $(RELEASE))
INTEGRATION_DOC_16 = doc/integration_16.rst
RTL_LIST_1.2 = rtl/release_1/files_1_2.f
RTL_LIST_1.3 = rtl/release_1/files_1_3.f
RTL_LIST_1.5 = build/rtl_1_5/files.f
# The benches take the release's container count, revision, IDCODE part number and lock loss clear from its
# design description's bench defines.
BENCH_DEFINES := $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1]))["bench"]["defines"]; \
    print(" ".join(name + "=" + value for name, value in defines.items()))' $(DESIGN_$(RELEASE)))
NETSIM_DEFINES = $(BENCH_DEFINES)
# Each release's own checks and views have folders of their own, so both releases can be checked at once.
RELEASE_TAG = $(subst .,_,$(RELEASE))
NETSIM_DIR = build/netsim_$(RELEASE_TAG)
IR_DIR = build/ir_mbist_$(RELEASE_TAG)
HANDOFF_DIR = build/handoff_$(RELEASE_TAG)
SATURATION_DIR = build/bench_saturation_$(RELEASE_TAG)

include tools/tools.mk
include tools/sim.mk
include tools/plants.mk
include tools/release_1_5.mk
include tools/system.mk
include flow/flow.mk
include flow/handoff.mk
include flow/ir.mk
include mk/integration.mk
include mk/mutant_proofs.mk
include mk/test_first.mk
include mk/power_activity.mk
include mk/power.mk
include mk/revision.mk
include mk/gates.mk
include mk/netlist_flops.mk

# RELEASE 1.3 NETLIST
# The newest RTL, synthesized for the equivalence checks of the patched layout.
.PHONY: synth-1-3 equivalence-1-3
synth-1-3:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SYNTH_1_3_DIR) RTL_LIST=rtl/release_1/files_1_3.f

equivalence-1-3: synth-1-3
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(SYNTH_1_3_DIR) RTL_LIST=rtl/release_1/files_1_3.f

# RELEASE 1.5 RTL AND NETLIST
# The patch applies to a copy of the frozen RTL, and the copy's file list names its own release package.
.PHONY: rtl-1-5 synth-1-5 equivalence-1-5
$(RTL_1_5_DIR)/files.f: eco/release_1_5.patch rtl/release_1/files_1_3.f $(wildcard rtl/release_1/*.sv)
	rm -rf $(RTL_1_5_DIR)
	mkdir -p $(RTL_1_5_DIR)
	cp rtl/release_1/*.sv $(RTL_1_5_DIR)/
	patch -p1 -s -d $(RTL_1_5_DIR) < eco/release_1_5.patch
	sed -e 's|^rtl/release_1/|$(RTL_1_5_DIR)/|' -e 's|/ldc_release_1_3\.sv$$|/ldc_release_1_5.sv|' \
	    rtl/release_1/files_1_3.f > $@.tmp
	grep -q '^$(RTL_1_5_DIR)/ldc_release_1_5.sv$$' $@.tmp
	mv $@.tmp $@

rtl-1-5: $(RTL_1_5_DIR)/files.f

synth-1-5: rtl-1-5
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SYNTH_1_5_DIR) RTL_LIST=$(RTL_1_5_DIR)/files.f

equivalence-1-5: synth-1-5
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(SYNTH_1_5_DIR) RTL_LIST=$(RTL_1_5_DIR)/files.f

# FUNCTION
.PHONY: model-test bench bench-16 test
model-test:
	python3 -m pytest -q tests/model

# The long-counter bench (bench-long, in the simulator's make include) preloads the east HFN and BFN, which
# the sign-off bench may not reach inside the design to do. bench-defines shows the bench failing on bad
# or wrong bench defines. The directed map bench covers the held-entry cases that the bench does not reach,
# and the planted faults show it and the RTL's own checks failing. The release 1.5 tests show each repair of
# release 1.5 against release 1.3's frozen RTL.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# LDC16's bench at sixteen containers, from the same testbench
bench-16:
	signoff run $(SIGNOFF_CONFIG_16) --only lock,design,bench --out build/signoff/bench_16

# The MBIST clear plant (the sign-off's surviving control mutant 92) at either count
.PHONY: mbist-clear-plant-16
mbist-clear-plant-16:
	$(MAKE) --no-print-directory mbist-clear-plant RELEASE=16

test: model-test bench bench-16 bench-long bench-defines directed directed-plants directed-plants-16 assertion-plants \
    assertion-plants-16 system-plants mbist-clear-plant mbist-clear-plant-16 release-1-5-tests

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
FINAL_DEF = $(FINAL_WORK)/results/final.def
FINAL_NETLIST = $(FINAL_WORK)/results/final.v

$(FINAL_WORK)/final_report_%.txt: $(FINAL_DEF) flow/stage_report.tcl constraints/ldc_%.sdc \
    $(FLOW_PARASITICS)/slow.spef $(FLOW_PARASITICS)/fast.spef
	FLOW_DB=$(FINAL_DB) FLOW_PARASITICS=$(FLOW_PARASITICS) LDC_SDC=constraints/ldc_$*.sdc FLOW_REPORT=$@ \
	    $(LAYOUT_RUN) flow/stage_report.tcl > $(FINAL_WORK)/final_report_$*.log 2>&1 \
	    || (tail -20 $(FINAL_WORK)/final_report_$*.log; exit 1)

# Spares and revision ties of the final layout; the patches of releases 1.3 and 1.5 use spares.
SPARES_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
SPARES_USED_1.2 =
SPARES_USED_1.3 = $(ECO_1_3_DIR)/used_spares.txt
SPARES_USED_1.5 = $(ECO_1_5_DIR)/used_spares_all.txt
# Release 2.0 must keep every flop within 100 um of a spare (the check's default); releases 1.2 and 1.3
# were built to a reach of about 120 um (worst 110.5 um).
# Release 2.0's utilization target is 50 to 54% in release 1.4's outline, and LDC16's the same in its own;
# 1.x keep 52% +- 1%.
FLOORPLAN_OPTIONS = $(if $(BASE_2_0),--utilization 50 54)
SPARES_REACH_1.2 = 120
SPARES_REACH_1.3 = 120
SPARES_REACH_1.5 = 120
SPARES_OPTIONS = $(if $(SPARES_USED_$(RELEASE)),--used $(SPARES_USED_$(RELEASE))) \
    $(if $(SPARES_REACH_$(RELEASE)),--reach-limit $(SPARES_REACH_$(RELEASE)))
.PHONY: spares-check
spares-check: $(FINAL_DEF)
	python3 checks/spares.py --def $(FINAL_DEF) --lef $(SPARES_LEFS) $(SPARES_OPTIONS)

# The spare table of the integration notes, from the final layout
.PHONY: spares-table
spares-table: $(FINAL_DEF)
	python3 checks/spares.py --def $(FINAL_DEF) --lef $(SPARES_LEFS) --update $(INTEGRATION_DOC) --label "$(RELEASE_NAME)'s final DEF" \
	    $(SPARES_OPTIONS)

.PHONY: layout-limits signoff
layout-limits: $(FINAL_WORK)/final_report_func.txt
	python3 checks/layout_limits.py $<

SIGNOFF_ARGS ?=
SIGNOFF_OUT = build/signoff/ldc_$(RELEASE_TAG)
signoff: $(FINAL_DEF) $(FINAL_WORK)/results/final.gds $(FINAL_NETLIST) parasitics $(if $(filter 1.3,$(RELEASE)),synth-1-3) \
    $(if $(filter 1.5,$(RELEASE)),synth-1-5)
	verdict=0; own=0; \
	signoff run $(SIGNOFF_CONFIG) -j 6 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || verdict=1; \
	$(MAKE) own-checks || own=1; \
	if [ $$verdict -ne 0 ]; then echo "the sign-off run failed: see its verdict above"; fi; \
	exit $$((verdict | own))

# SCAN ENABLE PATHS
# The capture mode times scan_en; its paths to the scan flops' enables and the clock gates' test enables
# are reported at the slow corner (setup) and the fast corner (hold), one session a corner.
SCAN_EN_DIR = build/scan_en_$(RELEASE_TAG)
.PHONY: scan-en-paths
scan-en-paths: $(FINAL_DEF) parasitics checks/scan_en_paths.tcl constraints/ldc_capture.sdc
	mkdir -p $(SCAN_EN_DIR)
	for corner in slow fast; do \
	    FLOW_DB=$(FINAL_DB) SCAN_EN_CORNER=$$corner SCAN_EN_SPEF=$(FLOW_PARASITICS)/$$corner.spef \
	    SCAN_EN_SDC=constraints/ldc_capture.sdc SCAN_EN_REPORT=$(SCAN_EN_DIR)/$$corner.rpt \
	    $(LAYOUT_RUN) checks/scan_en_paths.tcl > $(SCAN_EN_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(SCAN_EN_DIR)/$$corner.log; exit 1; }; \
	    grep -h "reached from scan_en" $(SCAN_EN_DIR)/$$corner.rpt; \
	done

# The mbist mode leaves the MBIST enable free; the paths through its buffer to the macro enables, the
# hitless controllers, the map decode and the read sequencers are reported at the slow corner (setup) and
# the fast corner (hold), one session a corner.
MBIST_EN_DIR = build/mbist_en_$(RELEASE_TAG)
MBIST_EN_SDC ?= constraints/ldc_mbist.sdc
.PHONY: mbist-enable-paths
mbist-enable-paths: $(FINAL_DEF) parasitics checks/mbist_enable_paths.tcl $(MBIST_EN_SDC)
	mkdir -p $(MBIST_EN_DIR)
	for corner in slow fast; do \
	    FLOW_DB=$(FINAL_DB) MBIST_EN_CORNER=$$corner MBIST_EN_SPEF=$(FLOW_PARASITICS)/$$corner.spef \
	    MBIST_EN_SDC=$(MBIST_EN_SDC) MBIST_EN_REPORT=$(MBIST_EN_DIR)/$$corner.rpt \
	    $(LAYOUT_RUN) checks/mbist_enable_paths.tcl > $(MBIST_EN_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(MBIST_EN_DIR)/$$corner.log; exit 1; }; \
	    grep -h "reached through\|macro pins among" $(MBIST_EN_DIR)/$$corner.rpt; \
	done

# The project's own checks of the final layout of the release at hand
.PHONY: own-checks
own-checks: $(FINAL_DEF) $(FINAL_WORK)/results/final.gds $(FINAL_NETLIST) parasitics
	own=0; \
	$(MAKE) layout-limits || own=1; \
	python3 checks/floorplan_check.py --def $(FINAL_DEF) --config $(FLOW_SRC)/config.mk --final $(FLOORPLAN_OPTIONS) || own=1; \
	$(MAKE) spares-check || own=1; \
	$(MAKE) bench-saturation SATURATION_DESIGN=$(DESIGN_$(RELEASE)) TEST_FIRST_CONFIG=$(SIGNOFF_CONFIG) || own=1; \
	$(MAKE) bench-long || own=1; \
	$(MAKE) bench-defines || own=1; \
	$(MAKE) mutant-proofs MUTANT_LIST=$(SIGNOFF_OUT)/mutants/mutants.csv || own=1; \
	$(MAKE) scan-en-paths || own=1; \
	$(if $(filter 2.0 16 1.5,$(RELEASE)),$(MAKE) mbist-enable-paths || own=1;) \
	$(if $(filter 1.3,$(RELEASE)),$(MAKE) eco-record || own=1;) \
	$(if $(filter 1.5,$(RELEASE)),$(MAKE) eco-record-1-5 || own=1;) \
	$(MAKE) ir-mbist || own=1; \
	$(if $(POWER_LIMIT_$(RELEASE)),$(MAKE) power-breakdown || own=1;) \
	$(if $(BASE_2_0),$(MAKE) revision-trial || own=1;) \
	$(if $(BASE_2_0),$(MAKE) netlist-flops COUNT=$(CONTAINERS_$(RELEASE)) || own=1;) \
	$(if $(BASE_2_0),$(MAKE) gate-distance $(GATE_LIMIT_$(RELEASE)) || own=1;) \
	$(if $(BASE_2_0),$(MAKE) system-tests || own=1;) \
	$(if $(BASE_2_0),$(MAKE) equivalence-placed || own=1;) \
	$(if $(filter 16,$(RELEASE)),$(MAKE) equivalence-placed-plants || own=1;) \
	$(MAKE) netsim NETLIST=$(FINAL_NETLIST) || own=1; \
	$(MAKE) sim-sram-pins NETLIST=$(FINAL_NETLIST) || own=1; \
	if [ $$own -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	exit $$own

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: test synth equivalence placed
