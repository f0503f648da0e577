# HAND-OFF VIEWS
# The views are built from the final layout of the release at hand (RELEASE). The layout files are passed to the inner make
# as old (-o), so a flow setting newer than the layout never starts the layout flow from here.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func mbist shift capture
# The final database is that of the release at hand (RELEASE).
HANDOFF_ODB ?= $(FINAL_DB)
HANDOFF_LAYOUT = $(HANDOFF_ODB) $(FINAL_WORK)/results/final.def $(FINAL_WORK)/results/final.gds $(FINAL_WORK)/results/final.v
HANDOFF_TIMED = /usr/bin/time -a -o $(HANDOFF_DIR)/logs/times.txt -f "%e s $@" env
# The kit has one set of extraction rules, and each corner scales its capacitance by the flow's factor.
HANDOFF_RCX = $(PLATFORM_DIR)/rcx_patterns.rules
# The model may err by 3 ps towards optimism. Its late clock-to-output groups read up to 10 ps later than the
# block even at the tables' own points, and interpolation at the SDC's 10 to 20 fF loads moves an arc by about
# 5 ps, so 12 ps towards pessimism are allowed and each difference is listed.
HANDOFF_OPTIMISM_PS = 3
HANDOFF_PESSIMISM_PS = 12
HANDOFF_TREE_PS = 3

HANDOFF_VIEWS = $(HANDOFF_DIR)/ldc_top.gds $(HANDOFF_DIR)/ldc_top.lef $(HANDOFF_DIR)/ldc_top.v \
    $(HANDOFF_DIR)/ldc_top.chains \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ldc_top_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ldc_top_$(mode).sdc \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ldc_top_$(mode)_$(corner).lib))
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks/lef.ok $(HANDOFF_DIR)/checks/chains.ok \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/timing_$(mode)_$(corner).ok \
        $(HANDOFF_DIR)/checks/tree_$(mode)_$(corner).ok)) \
    $(HANDOFF_DIR)/clock_insertion.txt

.PHONY: handoff handoff-views
handoff:
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/checks $(HANDOFF_DIR)/run
	: > $(HANDOFF_DIR)/logs/times.txt
	$(MAKE) --no-print-directory -k handoff-views FLOW_WORK=$(FLOW_WORK) RELEASE=$(RELEASE) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(addprefix -o ,$(HANDOFF_LAYOUT)); echo $$? > $(HANDOFF_DIR)/run/status
	tail -n 1 $(HANDOFF_DIR)/checks/*.txt
	cat $(HANDOFF_DIR)/clock_insertion.txt $(HANDOFF_DIR)/logs/times.txt
	exit $$(cat $(HANDOFF_DIR)/run/status)

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

# THREADS
# The sessions share a budget of 4 threads, split over the jobs of make -jN (4 threads a session at -j1,
# 2 at -j2, 1 from -j4 on and with a bare -j). HANDOFF_THREADS set on the command line overrides it.
HANDOFF_BUDGET ?= 4
HANDOFF_JOBS := $(if $(filter -j,$(MAKEFLAGS)),$(HANDOFF_BUDGET),$(or $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS))),1))
HANDOFF_THREADS ?= $(shell echo $$(( $(HANDOFF_JOBS) < $(HANDOFF_BUDGET) ? $(HANDOFF_BUDGET) / $(HANDOFF_JOBS) : 1 )))
$(HANDOFF_DIR)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# SOURCE
# The stamp names the layout and is rewritten only when another one is given, so views of one layout are
# never taken for those of another.
HANDOFF_SOURCE = $(HANDOFF_DIR)/run/layout.txt
.PHONY: handoff-source
$(HANDOFF_SOURCE): handoff-source
	mkdir -p $(@D)
	echo "$(abspath $(HANDOFF_ODB)) $(abspath $(FINAL_WORK))" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES
$(HANDOFF_DIR)/ldc_top.gds: $(FINAL_WORK)/results/final.gds $(HANDOFF_SOURCE)
	cp $< $@

$(HANDOFF_DIR)/ldc_top.v: $(FINAL_WORK)/results/final.v $(HANDOFF_SOURCE)
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/ldc_top.lef: $(HANDOFF_ODB) flow/handoff_lef.tcl $(HANDOFF_SOURCE)
	$(HANDOFF_TIMED) FLOW_DB=$< HANDOFF_LEF=$@ $(LAYOUT_RUN) flow/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	    || (tail -20 $(HANDOFF_DIR)/logs/lef.log; exit 1)

# PARASITICS
# One OpenROAD session a corner, on the final DEF. The layout tool's extraction read 7.6% more capacitance
# on the clock nets than OpenROAD's, which sign-off uses.
$(HANDOFF_DIR)/ldc_top_%.spef: $(FINAL_WORK)/results/final.def flow/handoff_spef.tcl $(HANDOFF_SOURCE)
	$(HANDOFF_TIMED) FLOW_DEF=$< HANDOFF_RCX=$(HANDOFF_RCX) HANDOFF_CAP_SCALE=$(CORNER_CAP_$*) HANDOFF_SPEF=$@ \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads $(TOOL_THREADS) -exit flow/handoff_spef.tcl \
	    > $(HANDOFF_DIR)/logs/spef_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/spef_$*.log; exit 1)

# CONSTRAINTS
# Each mode's SDC with its sourced files in line, and the port budgets counted from the register clock
# pin that the routed tree puts nearest the mean arrival at every corner.
$(HANDOFF_DIR)/run/refs_%.tsv: $(HANDOFF_ODB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ldc_top_$(corner).spef) \
    flow/handoff_refpins.tcl flow/handoff_corner.tcl $(wildcard constraints/*.sdc) $(HANDOFF_SOURCE)
	$(HANDOFF_TIMED) FLOW_DB=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_REFS=$@ $(LAYOUT_RUN) \
	    flow/handoff_refpins.tcl > $(HANDOFF_DIR)/logs/refs_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/refs_$*.log; exit 1)

$(HANDOFF_DIR)/ldc_top_%.sdc: $(HANDOFF_DIR)/run/refs_%.tsv flow/handoff_sdc.py $(wildcard constraints/*.sdc)
	python3 flow/handoff_sdc.py --mode $* --refs $< --out $@

# The timing models and their check read the mode's SDC without driving cells, the model's own
# check its ports alone.
$(HANDOFF_DIR)/run/ldc_%_model.sdc $(HANDOFF_DIR)/run/ldc_%_boundary.sdc: $(HANDOFF_DIR)/run/refs_%.tsv \
    flow/handoff_sdc.py $(wildcard constraints/*.sdc)
	python3 flow/handoff_sdc.py --mode $* --refs $< --out $(HANDOFF_DIR)/run/ldc_$*.sdc \
	    --model $(HANDOFF_DIR)/run/ldc_$*_model.sdc --boundary $(HANDOFF_DIR)/run/ldc_$*_boundary.sdc

# TIMING MODELS
# One session a mode and corner. The session writes the model and a second one with ideal clocks, whose
# setup and recovery arcs of the reset inputs replace the model's own (see flow/handoff_model.tcl).
HANDOFF_RESETS = rst_core_n rst_reg_n trst_n
define handoff_model
$(HANDOFF_DIR)/ldc_top_$(1)_$(2).lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/ldc_top_$(2).spef $(HANDOFF_DIR)/run/ldc_$(1)_model.sdc \
    flow/handoff_model.tcl flow/handoff_corner.tcl flow/handoff_reset.py $(HANDOFF_SOURCE)
	$$(HANDOFF_TIMED) FLOW_DB=$$< HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$(word 2,$$^) \
	    HANDOFF_SDC=$$(word 3,$$^) HANDOFF_LIB=$(HANDOFF_DIR)/run/ldc_top_$(1)_$(2)_writer.lib \
	    HANDOFF_RESET_LIB=$(HANDOFF_DIR)/run/ldc_top_$(1)_$(2)_reset.lib $$(LAYOUT_RUN) flow/handoff_model.tcl \
	    > $(HANDOFF_DIR)/logs/model_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/model_$(1)_$(2).log; exit 1)
	python3 flow/handoff_reset.py --model $(HANDOFF_DIR)/run/ldc_top_$(1)_$(2)_writer.lib \
	    --reset $(HANDOFF_DIR)/run/ldc_top_$(1)_$(2)_reset.lib --pins $(HANDOFF_RESETS) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# SCAN CHAINS
$(HANDOFF_DIR)/ldc_top.chains: $(FINAL_WORK)/results/final.v flow/handoff_chains.py $(HANDOFF_SOURCE)
	$(HANDOFF_TIMED) python3 flow/handoff_chains.py $< --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --out $@

# CHAIN TABLES
# The chain tables of the scan chain document, from the chain file and the DEF as they stand. Nothing is
# made first, so the target never starts a layout stage.
.PHONY: handoff-chain-tables
handoff-chain-tables:
	python3 flow/handoff_chain_tables.py --chains $(HANDOFF_DIR)/ldc_top.chains --def $(FINAL_WORK)/results/final.def \
	    --layout $(FINAL_WORK) --doc doc/scan_chains.rst

# CHECKS
# A check leaves its report in checks/ and its .ok file only when it passes, and the clock insertion
# figures are written again only once the model's tree delays have passed at every corner.
$(HANDOFF_DIR)/checks/lef.ok: $(HANDOFF_DIR)/ldc_top.lef $(FINAL_WORK)/results/final.def checks/handoff_lef.py \
    $(HANDOFF_SOURCE)
	python3 checks/handoff_lef.py --lef $< --def $(word 2,$^) --report $(HANDOFF_DIR)/checks/lef.txt
	touch $@

# The chain file against the netlist's own scan connections, traced apart from the writer.
$(HANDOFF_DIR)/checks/chains.ok: $(HANDOFF_DIR)/ldc_top.chains $(FINAL_WORK)/results/final.v checks/handoff_chains.py \
    $(HANDOFF_SOURCE)
	python3 checks/handoff_chains.py --chains $< --netlist $(word 2,$^) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --report $(HANDOFF_DIR)/checks/chains.txt
	touch $@

$(HANDOFF_DIR)/run/wrapper.v: $(FINAL_WORK)/results/final.v checks/handoff_timing.py $(HANDOFF_SOURCE)
	python3 checks/handoff_timing.py wrapper $< --out $@

# Each mode and corner is timed in a session of its own, on the block and on the model.
define handoff_timing
$(HANDOFF_DIR)/run/block_arcs_$(1)_$(2).tsv $(HANDOFF_DIR)/run/block_tree_$(1)_$(2).tsv &: $(HANDOFF_ODB) \
    $(HANDOFF_DIR)/ldc_top_$(2).spef $(HANDOFF_DIR)/run/ldc_$(1)_model.sdc checks/handoff_timing.tcl flow/handoff_corner.tcl \
    $(HANDOFF_SOURCE)
	$$(HANDOFF_TIMED) HANDOFF_VIEW=block FLOW_DB=$$< HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$(word 2,$$^) \
	    HANDOFF_SDC=$$(word 3,$$^) HANDOFF_ARCS=$(HANDOFF_DIR)/run/block_arcs_$(1)_$(2).tsv \
	    HANDOFF_TREE=$(HANDOFF_DIR)/run/block_tree_$(1)_$(2).tsv $$(LAYOUT_RUN) checks/handoff_timing.tcl \
	    > $(HANDOFF_DIR)/logs/block_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/block_$(1)_$(2).log; exit 1)

$(HANDOFF_DIR)/run/model_arcs_$(1)_$(2).tsv: $(HANDOFF_DIR)/ldc_top_$(1)_$(2).lib $(HANDOFF_DIR)/run/wrapper.v \
    $(HANDOFF_DIR)/run/ldc_$(1)_boundary.sdc checks/handoff_timing.tcl
	$$(HANDOFF_TIMED) HANDOFF_VIEW=model HANDOFF_CORNER=$(2) HANDOFF_LIB=$$< HANDOFF_WRAPPER=$$(word 2,$$^) \
	    HANDOFF_SDC=$$(word 3,$$^) HANDOFF_ARCS=$$@ $$(LAYOUT_RUN) checks/handoff_timing.tcl \
	    > $(HANDOFF_DIR)/logs/model_arcs_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/model_arcs_$(1)_$(2).log; exit 1)

$(HANDOFF_DIR)/checks/timing_$(1)_$(2).ok: $(HANDOFF_DIR)/run/block_arcs_$(1)_$(2).tsv \
    $(HANDOFF_DIR)/run/model_arcs_$(1)_$(2).tsv $(HANDOFF_DIR)/ldc_top_$(1)_$(2).lib checks/handoff_timing.py
	python3 checks/handoff_timing.py compare --mode $(1) --corner $(2) --block $$< --model $$(word 2,$$^) \
	    --liberty $$(word 3,$$^) --optimism-ps $(HANDOFF_OPTIMISM_PS) --pessimism-ps $(HANDOFF_PESSIMISM_PS) \
	    --report $(HANDOFF_DIR)/checks/timing_$(1)_$(2).txt
	touch $$@

$(HANDOFF_DIR)/checks/tree_$(1)_$(2).ok: $(HANDOFF_DIR)/run/block_tree_$(1)_$(2).tsv \
    $(HANDOFF_DIR)/ldc_top_$(1)_$(2).lib checks/handoff_timing.py
	$(if $(filter func,$(1)),rm -f $(HANDOFF_DIR)/clock_insertion.txt)
	python3 checks/handoff_timing.py tree --mode $(1) --corner $(2) --tree $$< --liberty $$(word 2,$$^) \
	    --tree-ps $(HANDOFF_TREE_PS) --report $(HANDOFF_DIR)/checks/tree_$(1)_$(2).txt \
	    --figures $(HANDOFF_DIR)/run/insertion_$(1)_$(2).tsv
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# The figures of the functional mode at every corner, once the model's tree delays have passed at each.
$(HANDOFF_DIR)/clock_insertion.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/tree_func_$(corner).ok)
	( echo "# Clock insertion of ldc_top in ns for a rising edge at an ideal clock port: the mean register arrival of"; \
	  echo "# the routed tree with the functional SDC's derates, and the functional timing model's min and max clock"; \
	  echo "# tree path (no derate)."; \
	  echo "# Negative rows are the sinks behind an inverted branch, which see the edge as a fall."; \
	  echo "# Written by make handoff from $(FINAL_WORK) at commit $$(git rev-parse --short HEAD)."; \
	  printf "corner\tclock\tsense\tregister_mean\tmodel_min\tmodel_max\tsinks\tearliest_sink\tlatest_sink\n"; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/run/insertion_func_$(corner).tsv) ) > $@

# The intermediate files stay for reading after a run.
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/run/refs_$(mode).tsv \
    $(HANDOFF_DIR)/run/ldc_$(mode)_model.sdc $(HANDOFF_DIR)/run/ldc_$(mode)_boundary.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach name,block_arcs block_tree model_arcs,$(HANDOFF_DIR)/run/$(name)_$(mode)_$(corner).tsv)))
