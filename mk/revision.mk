# REVISION TRIAL
# A small block with both revision constants goes through the stock flow with the revision hooks, and its
# routed database takes a change of all 12 bits. The two GDS files may differ on Via2 (29/0) alone, every
# clock net keeps its wiring, the kit's DRC finds nothing but the density rules that an unfilled block
# this small cannot meet, and the kit's LVS passes each layout against its own netlist only. Expects
# LAYPNR, LAYOUT_RUN and FLOW_HOME from tools/tools.mk.
REVISION_WORK ?= $(abspath build/revision_trial_small)
REVISION_THREADS ?= 4
REVISION_NEW_ID ?= 0x5A
REVISION_NEW_VERSION ?= 0x9
REVISION_RESULTS = $(REVISION_WORK)/results/ihp-sg13g2/revision_trial
REVISION_CHECKS = $(REVISION_WORK)/checks
REVISION_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath tests/revision/config.mk) \
    WORK_HOME=$(REVISION_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(REVISION_THREADS)
REVISION_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
REVISION_LVS_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs
REVISION_DENSITY_RULES = M1.j M2.j M3.j M4.j M5.j TM1.c TM2.c AFil.g GFil.g

# $(1) variant
define revision_drc
	rm -rf $(REVISION_CHECKS)/drc_$(1) && mkdir -p $(REVISION_CHECKS)/drc_$(1)
	cd $(REVISION_DRC_DECK) && $(PYTHON_EXE) run_drc.py --path=$(REVISION_RESULTS)/$(1)/6_final.gds \
	    --run_dir=$(REVISION_CHECKS)/drc_$(1) --disable_extra_rules --mp=$(REVISION_THREADS) \
	    > $(REVISION_CHECKS)/drc_$(1)/run.log 2>&1 || true
	python3 tests/revision/drc_rules.py $(REVISION_CHECKS)/drc_$(1)/6_final_revision_trial_full.lyrdb \
	    --allow $(REVISION_DENSITY_RULES) --report $(REVISION_CHECKS)/drc_$(1).txt
endef

# $(1) layout, $(2) netlist, $(3) run folder, $(4) the outcome that is expected. The kit's script exits 0
# on a mismatch too, so its outcome line is read.
define revision_lvs
	rm -rf $(REVISION_CHECKS)/$(3) && mkdir -p $(REVISION_CHECKS)/$(3)
	cd $(REVISION_LVS_DECK) && $(PYTHON_EXE) run_lvs.py --layout=$(REVISION_RESULTS)/$(1)/6_final.gds \
	    --netlist=$(REVISION_CHECKS)/netlist_$(2).cdl --run_dir=$(REVISION_CHECKS)/$(3) --run_mode=deep \
	    > $(REVISION_CHECKS)/$(3)/run.log 2>&1
	grep -q 'Outcome .*Comparison mode: $(4) ' $(REVISION_CHECKS)/$(3)/run.log \
	    || { echo "LVS of the $(1) layout against the $(2) netlist: no $(4) outcome"; exit 1; }
	echo "LVS of the $(1) layout against the $(2) netlist: $(4), as expected"
endef

# $(1) variant
define revision_cdl
	REVISION_INPUT=$(REVISION_RESULTS)/$(1)/6_final.odb REVISION_OUTPUT=$(REVISION_CHECKS)/netlist_$(1).cdl \
	    REVISION_MASTERS=$(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl $(LAYOUT_RUN) tests/revision/cdl.tcl \
	    > $(REVISION_CHECKS)/cdl_$(1).log 2>&1 || { tail -20 $(REVISION_CHECKS)/cdl_$(1).log; exit 1; }
	cat $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl >> $(REVISION_CHECKS)/netlist_$(1).cdl
endef

.PHONY: revision-trial-small
revision-trial-small: TOOL_THREADS = $(REVISION_THREADS)
revision-trial-small:
	mkdir -p $(REVISION_CHECKS)
	$(REVISION_MAKE) finish > $(REVISION_WORK)/flow.log 2>&1 || { tail -20 $(REVISION_WORK)/flow.log; exit 1; }
	grep -h '^revision ties' $(REVISION_WORK)/logs/ihp-sg13g2/revision_trial/base/*.log

	rm -rf $(REVISION_RESULTS)/change && mkdir -p $(REVISION_RESULTS)/change
	REVISION_INPUT=$(REVISION_RESULTS)/base/6_final.odb REVISION_OUTPUT=$(REVISION_RESULTS)/change/6_1_fill.odb \
	    REVISION_ID=$(REVISION_NEW_ID) REVISION_VERSION=$(REVISION_NEW_VERSION) \
	    $(LAYOUT_RUN) tests/revision/change.tcl > $(REVISION_CHECKS)/change.log 2>&1 \
	    || { tail -20 $(REVISION_CHECKS)/change.log; exit 1; }
	grep '^revision' $(REVISION_CHECKS)/change.log
	cp $(REVISION_RESULTS)/base/6_final.sdc $(REVISION_RESULTS)/change/6_1_fill.sdc
	cp $(REVISION_RESULTS)/base/6_final.sdc $(REVISION_RESULTS)/change/6_final.sdc
	$(REVISION_MAKE) FLOW_VARIANT=change do-6_report do-gds > $(REVISION_CHECKS)/change_finish.log 2>&1 \
	    || { tail -20 $(REVISION_CHECKS)/change_finish.log; exit 1; }

	$(PYTHON_EXE) checks/gds_xor.py $(REVISION_RESULTS)/base/6_final.gds $(REVISION_RESULTS)/change/6_final.gds \
	    --allow 29/0 --require 29/0 --report $(REVISION_CHECKS)/xor.txt
	python3 checks/clock_routes.py $(REVISION_RESULTS)/base/6_final.def $(REVISION_RESULTS)/change/6_final.def \
	    --report $(REVISION_CHECKS)/clock_routes.txt
	$(call revision_drc,base)
	$(call revision_drc,change)

	$(call revision_cdl,base)
	$(call revision_cdl,change)
	$(call revision_lvs,base,base,lvs_base,PASS)
	$(call revision_lvs,change,change,lvs_change,PASS)
	$(call revision_lvs,change,base,lvs_crossed,FAIL)

# TRIAL ON THE RELEASE LAYOUT
# The release's final database takes a revision change through the layout's own ECO stage, with its
# edits and incremental routing, and is finished as a flow variant of its own. The two GDS files may
# differ on Via2 (29/0) alone, and every clock net keeps its wiring. It is not a release.
REVISION_TRIAL = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/ldc/revision_trial
REVISION_TRIAL_DIR = $(FLOW_WORK)/revision_trial

.PHONY: revision-trial
revision-trial:
	@for file in $(FLOW_FINAL)/6_final.odb $(FLOW_FINAL)/6_final.gds $(FLOW_FINAL)/6_final.def $(FLOW_FINAL)/6_final.sdc; do \
	    test -f $$file || { echo "revision-trial: no $$file"; exit 1; }; done
	rm -rf $(REVISION_TRIAL) $(REVISION_TRIAL_DIR)
	mkdir -p $(REVISION_TRIAL) $(REVISION_TRIAL_DIR)
	$(ECO_ENV) ECO_INPUT=$(FLOW_FINAL)/6_final.odb ECO_OUTPUT=$(REVISION_TRIAL)/6_1_fill.odb ECO_DIR=$(REVISION_TRIAL_DIR) \
	    ECO_REPORT=$(REVISION_TRIAL_DIR)/eco_report.txt REVISION_ID=$(REVISION_NEW_ID) REVISION_VERSION=$(REVISION_NEW_VERSION) \
	    $(LAYOUT_RUN) $(FLOW_HOOKS)/eco.tcl > $(REVISION_TRIAL_DIR)/eco.log 2>&1 || (tail -20 $(REVISION_TRIAL_DIR)/eco.log; exit 1)
	grep -E '^(revision|ECO|after)' $(REVISION_TRIAL_DIR)/eco_report.txt
	cp $(FLOW_FINAL)/6_final.sdc $(REVISION_TRIAL)/6_1_fill.sdc
	cp $(FLOW_FINAL)/6_final.sdc $(REVISION_TRIAL)/6_final.sdc
	$(ORFS_MAKE) FLOW_VARIANT=revision_trial do-6_report do-gds > $(REVISION_TRIAL_DIR)/finish.log 2>&1 \
	    || (tail -20 $(REVISION_TRIAL_DIR)/finish.log; exit 1)
	$(PYTHON_EXE) checks/gds_xor.py $(FLOW_FINAL)/6_final.gds $(REVISION_TRIAL)/6_final.gds \
	    --allow 29/0 --require 29/0 --report $(REVISION_TRIAL_DIR)/xor.txt
	python3 checks/clock_routes.py $(FLOW_FINAL)/6_final.def $(REVISION_TRIAL)/6_final.def \
	    --report $(REVISION_TRIAL_DIR)/clock_routes.txt
