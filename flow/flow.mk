# Expects tools/tools.mk first, for SYNTH_NETLIST, SYNTH_SDC, FLOW_WORK, ORFS_MAKE and LAYOUT_RUN.
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/ldc/base
# A script is read from the release's own hooks (FLOW_HOOKS) if it has one there, else from flow/.
flow_script = $(firstword $(wildcard $(FLOW_HOOKS)/$(1) flow/$(1)) $(FLOW_HOOKS)/$(1))
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_SETTINGS = $(sort $(FLOW_SRC)/config.mk $(FLOW_HOOKS)/config.mk) $(call flow_script,floorplan_pre.tcl) $(call flow_script,floorplan.tcl) $(call flow_script,scan_swap.tcl) $(call flow_script,pins.tcl) $(call flow_script,pdn.tcl) $(call flow_script,pdn_feeds.tcl) \
    $(call flow_script,make_tracks.tcl) $(call flow_script,fastroute.tcl)
FLOW_STAMPS = $(FLOW_WORK)/stamps

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_SETTINGS) FORCE
	$(content_stamp)
$(FLOW_STAMPS)/place.sha: $(call flow_script,global_place_post.tcl) $(call flow_script,scan_stitch.tcl) $(call flow_script,spares.tcl) $(call flow_script,detail_place_post.tcl) $(call flow_script,scan_order.py) \
    $(wildcard $(FLOW_HOOKS)/revision_ties.tcl $(FLOW_HOOKS)/gate_split.tcl $(FLOW_HOOKS)/stray_flops.tcl $(FLOW_HOOKS)/stray_flops.py) FORCE
	$(content_stamp)
$(FLOW_STAMPS)/cts.sha: $(call flow_script,cts_pre.tcl) $(call flow_script,cts_post.tcl) FORCE
	$(content_stamp)
$(FLOW_STAMPS)/grt.sha: $(call flow_script,fastroute.tcl) $(call flow_script,grt_pre.tcl) $(call flow_script,grt_post.tcl) $(call flow_script,grt_fresh.tcl) $(call flow_script,modes.tcl) $(if $(filter flow,$(FLOW_SRC)),flow/capture_as_built.tcl )$(call flow_script,cut_resistance.tcl) FORCE
	$(content_stamp)
# The routed repair reads flow/'s modes, capture and cut scripts for every release.
$(FLOW_STAMPS)/route.sha: tools/drt_post.tcl flow/modes.tcl flow/capture_as_built.tcl flow/cut_resistance.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/eco.sha: $(call flow_script,eco.tcl) $(if $(filter flow,$(FLOW_SRC)),flow/capture_as_built.tcl )flow/extract.tcl $(call flow_script,cut_resistance.tcl) $(wildcard constraints/*.sdc) FORCE
	$(content_stamp)

# NETLIST
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

# FLOORPLAN
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/floorplan.sha
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS_MAKE) $(FLOW_KEEP) floorplan

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
# Global placement, then the flow's repair and legal placement, which the grid analysis needs on its rows.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_3_* $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(ORFS_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/3_place.odb

$(FLOW_WORK)/placed.def: $(FLOW_RESULTS)/3_place.odb flow/write_def.tcl
	FLOW_DB=$< FLOW_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl

.PHONY: global-place place
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_WORK)/placed.def $(FLOW_WORK)/place_timing.txt $(FLOW_WORK)/ir_estimate.txt $(FLOW_WORK)/placed.png

$(FLOW_WORK)/place_timing.txt: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl
	FLOW_DB=$< FLOW_REPORT=$@ LDC_SDC=$(SYNTH_SDC) $(LAYOUT_RUN) flow/place_report.tcl > $(FLOW_WORK)/place_report.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/place_report.log; exit 1)

# The flow itself times func alone, so the other modes get their own report of the placed layout.
.PHONY: place-modes
place-modes: $(foreach mode,mbist shift capture,$(FLOW_WORK)/place_timing_$(mode).txt)

$(FLOW_WORK)/place_timing_%.txt: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl constraints/ldc_%.sdc
	FLOW_DB=$< FLOW_REPORT=$@ LDC_SDC=constraints/ldc_$*.sdc $(LAYOUT_RUN) flow/place_report.tcl > $(FLOW_WORK)/place_report_$*.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/place_report_$*.log; exit 1)
	sed -n 1,3p $@

$(FLOW_WORK)/ir_estimate.txt: $(FLOW_RESULTS)/3_place.odb flow/ir_estimate.tcl
	FLOW_DB=$< FLOW_REPORT=$@ LDC_SDC=$(SYNTH_SDC) $(LAYOUT_RUN) flow/ir_estimate.tcl > $(FLOW_WORK)/ir_estimate.log 2>&1 \
	    || (tail -20 $(FLOW_WORK)/ir_estimate.log; exit 1)
	cat $@

# PICTURE
$(FLOW_WORK)/placed.png: $(FLOW_WORK)/placed.def flow/placed_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/placed_image.tcl \
	    > $(FLOW_WORK)/placed_image.log 2>&1 || (tail -20 $(FLOW_WORK)/placed_image.log; exit 1)

# CHECKS
.PHONY: floorplan-check
floorplan-check: $(FLOW_WORK)/placed.def
	python3 checks/floorplan_check.py --def $< --config $(FLOW_SRC)/config.mk $(FLOORPLAN_OPTIONS)

.PHONY: early
early: $(FLOW_WORK)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# CLOCK TREE
# The tree, the macro branch, the constraints read again against the built tree, and timing repair.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/4_cts.odb

.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.odb

# ROUTING
# Release 2.0 and LDC16 start detailed routing only from a global route with no overflow. Release 1.2's base was
# let through with at most a few gcell edges one track over, each with a free track beside it (GRT-9010
# says so): it left 5 such edges at the map corner of channel A, which the detailed router cleared
# (runs/routing.rst).
GRT_OVERFLOW_TRACKS = $(if $(filter 1.2 1.3 1.5,$(RELEASE)),10,0)
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/5_1_grt.odb
	$(ECO_ENV) LDC_HOOKS=$(abspath $(FLOW_HOOKS)) FLOW_DB=$@ FLOW_DB_OUT=$(FLOW_RESULTS)/5_1_grt_fresh.odb FLOW_REPORT=$(FLOW_WORK)/congestion_final.rpt \
	    $(LAYOUT_RUN) $(call flow_script,grt_fresh.tcl) > $(FLOW_WORK)/grt_fresh.log 2>&1 || (tail -20 $(FLOW_WORK)/grt_fresh.log; exit 1)
	grep -A9 'Final congestion report' $(FLOW_WORK)/grt_fresh.log | tail -1
	$(GRT_OVERFLOW_CHECK) $(FLOW_WORK)/grt_fresh.log $(GRT_OVERFLOW_TRACKS) || (rm -f $(FLOW_RESULTS)/5_1_grt_fresh.odb $@; exit 1)
	mv $(FLOW_RESULTS)/5_1_grt_fresh.odb $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(ORFS_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/5_route.odb

.PHONY: global-route route
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb

# ECO
# The last violations are repaired on the routed database, with incremental global and detailed routing
# of the nets that change. The stage reports what it changed, even when that is nothing, and its database
# starts the finish as a flow variant of its own.
FLOW_FINAL = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/ldc/eco
FLOW_ECO_DIR = $(FLOW_WORK)/eco
ECO_ENV = $(shell sed -n 's/^export \(MIN_ROUTING_LAYER\|MAX_ROUTING_LAYER\|FILL_CELLS\) = \(.*\)/\1="\2"/p' $(FLOW_HOOKS)/config.mk)

$(FLOW_FINAL)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.sha
	mkdir -p $(FLOW_FINAL) $(FLOW_ECO_DIR)
	$(ECO_ENV) ECO_INPUT=$< ECO_OUTPUT=$@.tmp ECO_DIR=$(FLOW_ECO_DIR) ECO_REPORT=$(FLOW_ECO_DIR)/eco_report.txt \
	    $(LAYOUT_RUN) $(call flow_script,eco.tcl) > $(FLOW_ECO_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_ECO_DIR)/eco.log; exit 1)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_FINAL)/5_route.sdc
	mv $@.tmp $@
	grep -E '^(before|after|ECO)' $(FLOW_ECO_DIR)/eco_report.txt

.PHONY: eco
eco: $(FLOW_FINAL)/5_route.odb

# FINAL
# The flow's last report writes the DEF in the layout tool, and KLayout merges the cells' and macros' GDS.
$(FLOW_FINAL)/6_final.gds: $(FLOW_FINAL)/5_route.odb
	$(ORFS_MAKE) FLOW_VARIANT=eco do-finish do-gds

# RELEASE 1.3
# A metal-only ECO on release 1.2's final database: the changed cones go onto spare cells and the revision
# onto its tie pairs, and only the touched nets are routed again. Its database starts a flow variant of its
# own, whose finish writes the final views of release 1.3.
FLOW_ECO_1_3 = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/ldc/eco_1_3
ECO_1_3_DIR = $(FLOW_WORK)/eco_1_3
ECO_1_3_RELEASE = rtl/release_1/ldc_release_1_3.sv

$(FLOW_STAMPS)/eco_1_3.sha: flow/eco_functional.tcl flow/capture_as_built.tcl flow/extract.tcl flow/cut_resistance.tcl $(ECO_1_3_RELEASE) \
    $(wildcard constraints/*.sdc) FORCE
	$(content_stamp)

$(FLOW_ECO_1_3)/6_1_fill.odb: $(FLOW_FINAL)/6_final.gds $(FLOW_STAMPS)/eco_1_3.sha
	rm -rf $(FLOW_ECO_1_3) $(ECO_1_3_DIR)
	mkdir -p $(FLOW_ECO_1_3) $(ECO_1_3_DIR)
	$(ECO_ENV) ECO_INPUT=$(FLOW_FINAL)/6_final.odb ECO_OUTPUT=$@.tmp ECO_DIR=$(ECO_1_3_DIR) \
	    ECO_REPORT=$(ECO_1_3_DIR)/eco_report.txt ECO_RELEASE=$(ECO_1_3_RELEASE) \
	    $(LAYOUT_RUN) flow/eco_functional.tcl > $(ECO_1_3_DIR)/eco.log 2>&1 || (tail -20 $(ECO_1_3_DIR)/eco.log; exit 1)
	cp $(FLOW_FINAL)/6_final.sdc $(FLOW_ECO_1_3)/6_1_fill.sdc
	cp $(FLOW_FINAL)/6_final.sdc $(FLOW_ECO_1_3)/6_final.sdc
	mv $@.tmp $@
	grep -E '^(revision|patch|ECO|after)' $(ECO_1_3_DIR)/eco_report.txt

$(FLOW_ECO_1_3)/6_final.gds: $(FLOW_ECO_1_3)/6_1_fill.odb
	$(ORFS_MAKE) FLOW_VARIANT=eco_1_3 do-6_report do-gds

.PHONY: eco-1-3
eco-1-3: $(FLOW_ECO_1_3)/6_final.gds

# The record: release 1.3's final DEF against release 1.2's, and pictures with the rerouted nets and the
# used spares highlighted.
.PHONY: eco-record
eco-record: $(FLOW_ECO_1_3)/6_final.gds
	python3 checks/eco_compare.py --start $(FLOW_FINAL)/6_final.def --final $(FLOW_ECO_1_3)/6_final.def \
	    --report $(ECO_1_3_DIR)/compare.txt
	awk -F' [|] ' '/^net [|]/ { table = 1; next } table && NF >= 3 { print $$1 }' $(ECO_1_3_DIR)/compare.txt \
	    > $(ECO_1_3_DIR)/rerouted.txt
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_ECO_1_3)/6_final.def ECO_NETS=$(ECO_1_3_DIR)/rerouted.txt \
	    ECO_SPARES=$(ECO_1_3_DIR)/used_spares.txt FLOW_IMAGE=$(ECO_1_3_DIR)/eco.png FLOW_IMAGE_ZOOM=$(ECO_1_3_DIR)/eco_zoom.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -exit flow/eco_image.tcl > $(ECO_1_3_DIR)/eco_image.log 2>&1 \
	    || (tail -20 $(ECO_1_3_DIR)/eco_image.log; exit 1)
	test -s $(ECO_1_3_DIR)/eco.png && test -s $(ECO_1_3_DIR)/eco_zoom.png

# RELEASE 1.5
# A metal-only ECO on release 1.4's final database (release 1.3's layout) from release 1.3's RTL with the
# patch in eco/. The plan is worked out on that database's netlist: repeaters and pins move, new gates and
# flops go onto spare cells, the revision moves onto its other ties, and only the touched nets are routed
# again. Its database starts a flow variant of its own, whose finish writes the final views of release 1.5.
FLOW_ECO_1_5 = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/ldc/eco_1_5
ECO_1_5_DIR = $(FLOW_WORK)/eco_1_5
ECO_1_5_RELEASE = $(RTL_1_5_DIR)/ldc_release_1_5.sv

$(FLOW_STAMPS)/eco_1_5.sha: flow/eco_1_5.tcl flow/eco_1_5_plan.py flow/eco_nets.py flow/clock_slew.tcl flow/capture_as_built.tcl \
    flow/extract.tcl flow/cut_resistance.tcl eco/release_1_5.patch $(wildcard constraints/*.sdc) FORCE
	$(content_stamp)

$(FLOW_ECO_1_5)/6_1_fill.odb: $(FLOW_ECO_1_3)/6_final.gds $(FLOW_STAMPS)/eco_1_5.sha $(RTL_1_5_DIR)/files.f
	rm -rf $(FLOW_ECO_1_5) $(ECO_1_5_DIR)
	mkdir -p $(FLOW_ECO_1_5) $(ECO_1_5_DIR)
	$(ECO_ENV) ECO_INPUT=$(FLOW_ECO_1_3)/6_final.odb ECO_OUTPUT=$@.tmp ECO_DIR=$(ECO_1_5_DIR) \
	    ECO_REPORT=$(ECO_1_5_DIR)/eco_report.txt ECO_RELEASE=$(ECO_1_5_RELEASE) \
	    $(LAYOUT_RUN) flow/eco_1_5.tcl > $(ECO_1_5_DIR)/eco.log 2>&1 || (tail -20 $(ECO_1_5_DIR)/eco.log; exit 1)
	FLOW_DB=$@.tmp FLOW_SPEF=$(ECO_1_5_DIR)/after.spef FLOW_REPORT=$(ECO_1_5_DIR)/clock_slew.rpt \
	    $(LAYOUT_RUN) flow/clock_slew.tcl > $(ECO_1_5_DIR)/clock_slew.log 2>&1 || (tail -20 $(ECO_1_5_DIR)/clock_slew.log; exit 1)
	head -1 $(ECO_1_5_DIR)/clock_slew.rpt
	cp $(FLOW_ECO_1_3)/6_final.sdc $(FLOW_ECO_1_5)/6_1_fill.sdc
	cp $(FLOW_ECO_1_3)/6_final.sdc $(FLOW_ECO_1_5)/6_final.sdc
	cat $(ECO_1_3_DIR)/used_spares.txt $(ECO_1_5_DIR)/used_spares.txt > $(ECO_1_5_DIR)/used_spares_all.txt
	mv $@.tmp $@
	grep -E '^(revision|plan|patch|ECO|after)' $(ECO_1_5_DIR)/eco_report.txt

$(FLOW_ECO_1_5)/6_final.gds: $(FLOW_ECO_1_5)/6_1_fill.odb
	$(ORFS_MAKE) FLOW_VARIANT=eco_1_5 do-6_report do-gds

.PHONY: eco-1-5 eco-record-1-5
eco-1-5: $(FLOW_ECO_1_5)/6_final.gds

# The record: release 1.5's final DEF against release 1.4's, and pictures with the rerouted nets and the
# used spares highlighted.
eco-record-1-5: $(FLOW_ECO_1_5)/6_final.gds
	python3 checks/eco_compare.py --start $(FLOW_ECO_1_3)/6_final.def --final $(FLOW_ECO_1_5)/6_final.def \
	    --report $(ECO_1_5_DIR)/compare.txt
	awk -F' [|] ' '/^net [|]/ { table = 1; next } table && NF >= 3 { print $$1 }' $(ECO_1_5_DIR)/compare.txt \
	    > $(ECO_1_5_DIR)/rerouted.txt
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_ECO_1_5)/6_final.def ECO_NETS=$(ECO_1_5_DIR)/rerouted.txt \
	    ECO_SPARES=$(ECO_1_5_DIR)/used_spares.txt FLOW_IMAGE=$(ECO_1_5_DIR)/eco.png FLOW_IMAGE_ZOOM=$(ECO_1_5_DIR)/eco_zoom.png \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -exit flow/eco_image.tcl > $(ECO_1_5_DIR)/eco_image.log 2>&1 \
	    || (tail -20 $(ECO_1_5_DIR)/eco_image.log; exit 1)
	test -s $(ECO_1_5_DIR)/eco.png && test -s $(ECO_1_5_DIR)/eco_zoom.png

# RELEASE VIEWS
# Releases 1.2 and 2.0 and LDC16 are each their base flow's own layout; the views of releases 1.3 and 1.5
# stand in folders of their own.
ifneq ($(filter 1.2 2.0 16,$(RELEASE)),)
FINAL_WORK = $(FLOW_WORK)
FINAL_VARIANT = $(FLOW_FINAL)
else ifeq ($(RELEASE),1.3)
FINAL_WORK = $(FLOW_WORK)/release_1_3
FINAL_VARIANT = $(FLOW_ECO_1_3)
else ifeq ($(RELEASE),1.5)
FINAL_WORK = $(FLOW_WORK)/release_1_5
FINAL_VARIANT = $(FLOW_ECO_1_5)
else
$(error RELEASE is 2.0, 16 (LDC16), 1.5, 1.4 (1.3's layout) or 1.2, not '$(RELEASE)')
endif
FINAL_DB = $(FINAL_VARIANT)/6_final.odb

# Release 2.0's revision ties are drawn as special wiring of their signal nets, which extraction reads only
# under NETS, so the final DEF lists that wiring there (the shapes are the same).
# Extraction from a DEF builds each net's resistor network path by path, and a path that the router lists
# before the one it branches from is left out (LDC16's layout of 0ac437a: one spare tie net of nine pins,
# which sign-off's parasitics check failed). From release 2.0 on, the final DEF is extracted once, every
# net with a pin outside its network is written again in touching order, and a second extraction must
# find none.
DEF_WIRE_ORDER = $(if $(wildcard $(FLOW_HOOKS)/def_signal_wiring.py),yes)
OPEN_NETS = $(FINAL_WORK)/open_nets
$(FINAL_WORK)/results/final.def: $(FINAL_VARIANT)/6_final.gds $(if $(DEF_WIRE_ORDER),flow/def_open_nets.tcl flow/def_wire_order.py)
	mkdir -p $(@D)
	$(if $(wildcard $(FLOW_HOOKS)/def_signal_wiring.py),python3 $(FLOW_HOOKS)/def_signal_wiring.py $(FINAL_VARIANT)/6_final.def $@ \
	    --layer-width Metal3=200 --expect 24,cp $(FINAL_VARIANT)/6_final.def $@)
	@if [ -n "$(DEF_WIRE_ORDER)" ]; then \
	    FLOW_DEF=$@ FLOW_OPEN_NETS=$(OPEN_NETS).txt PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/def_open_nets.tcl \
	        > $(OPEN_NETS).log 2>&1 || { tail -20 $(OPEN_NETS).log; rm -f $@; exit 1; }; \
	    tail -1 $(OPEN_NETS).log; \
	    if [ -s $(OPEN_NETS).txt ]; then \
	        python3 flow/def_wire_order.py $@ $@.ordered --nets $(OPEN_NETS).txt || { rm -f $@; exit 1; }; \
	        mv $@.ordered $@; \
	        FLOW_DEF=$@ FLOW_OPEN_NETS=$(OPEN_NETS)_after.txt PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/def_open_nets.tcl \
	            > $(OPEN_NETS)_after.log 2>&1 || { tail -20 $(OPEN_NETS)_after.log; rm -f $@; exit 1; }; \
	        tail -1 $(OPEN_NETS)_after.log; \
	        if [ -s $(OPEN_NETS)_after.txt ]; then echo "final DEF: nets still open after the reorder"; rm -f $@; exit 1; fi; \
	    fi; \
	fi

$(FINAL_WORK)/results/final.gds: $(FINAL_VARIANT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The netlist simulations and the scan chain trace read the final netlist.
$(FINAL_WORK)/results/final.v: $(FINAL_VARIANT)/6_final.gds flow/write_netlist.tcl
	mkdir -p $(@D)
	FLOW_DB=$(FINAL_DB) FLOW_NETLIST=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $(FINAL_WORK)/write_netlist.log 2>&1 \
	    || (tail -20 $(FINAL_WORK)/write_netlist.log; exit 1)

# PARASITICS
# One extraction of the final DEF, and a copy for each corner with its capacitance 12% over (slow) or
# under (fast) the nominal, as the max and min RC corners. The flow's final reports read these. OpenROAD
# extracts them, because the layout tool's own extraction read about 1% more capacitance on the clock
# trees, which put its setup slack 57 ps under sign-off's on the route-5 layout; OpenROAD's came within
# 2 ps of sign-off's setup and hold.
FLOW_PARASITICS = $(FINAL_WORK)/parasitics
CORNER_CAP_slow = 1.12
CORNER_CAP_typ = 1.00
CORNER_CAP_fast = 0.88

$(FLOW_PARASITICS)/nominal.spef: $(FINAL_WORK)/results/final.def flow/extract.tcl flow/cut_resistance.tcl
	mkdir -p $(@D)
	FLOW_DEF=$< FLOW_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/extract.tcl > $(FLOW_PARASITICS)/extract.log 2>&1 \
	    || (tail -20 $(FLOW_PARASITICS)/extract.log; exit 1)

$(FLOW_PARASITICS)/%.spef: $(FLOW_PARASITICS)/nominal.spef
	awk -v factor=$(CORNER_CAP_$*) '/^\*C_UNIT / { $$2 = $$2 * factor; scaled++ } { print } \
	    END { if (scaled != 1) { print "no single C_UNIT line" > "/dev/stderr"; exit 1 } }' $< > $@.tmp
	mv $@.tmp $@

.PHONY: parasitics
parasitics: $(foreach corner,slow typ fast,$(FLOW_PARASITICS)/$(corner).spef)

$(FINAL_WORK)/final.png: $(FINAL_WORK)/results/final.def flow/placed_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/placed_image.tcl \
	    > $(FINAL_WORK)/final_image.log 2>&1 || (tail -20 $(FINAL_WORK)/final_image.log; exit 1)

.PHONY: final
final: $(FINAL_WORK)/results/final.def $(FINAL_WORK)/results/final.gds $(FINAL_WORK)/results/final.v $(FINAL_WORK)/final.png
