# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOOL_THREADS ?= 8

# SYNTHESIS
SYNTH_DIR ?= build/synth
RTL_LIST ?= rtl/files.f
SYNTH_SDC ?= constraints/ldc_func.sdc
SYNTH_NETLIST ?= $(SYNTH_DIR)/ldc_top.v

$(SYNTH_DIR)/inputs.sha: tools/synth.tcl $(RTL_LIST) $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST) 2>/dev/null) \
    $(wildcard constraints/*.sdc) FORCE
	$(content_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth.tcl $@ $(SYNTH_SDC) $(RTL_LIST) $(SYNTH_DIR)/stages $(SYNTH_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# The stock flow runs with laypnr in place of openroad, and its stages pass their databases on.
FLOW_WORK ?= build/flow
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_SRC)/config.mk) \
    WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SYNTH_SDC))
# The gate on the fresh global route's overflow, from the layout tool's log
GRT_OVERFLOW_CHECK = sh tools/grt_overflow.sh
LAYOUT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(TOOL_THREADS) -exit

# EQUIVALENCE
# The checker refuses inputs behind a symbolic link or in its own folder, so the job runs in the
# resolved synthesis folder with its inputs one level down.
EQ_DIR = $(realpath $(SYNTH_DIR))/eq
EQ_CLOCKS ?= clk_core clk_reg tck
# The synthesized netlist ties the scan outputs low as the RTL does, so they stay in its reference.
EQ_REMOVE_PORTS ?=
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

EQ_JOB_EDITS = -e "s|@LIBERTY@|$(shell echo $(EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
    -e 's|@CLOCKS@|$(shell echo $(EQ_CLOCKS) | sed 's/ /, /g')|' -e 's|@THREADS@|$(TOOL_THREADS)|'

$(SYNTH_DIR)/reference.v: $(RTL_LIST) $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST) 2>/dev/null)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) ref --top ldc_top $(addprefix --lib ,$(EQ_LIBS)) \
	    $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) --findings $(SYNTH_DIR)/reference.findings -o $@ \
	    $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/netlist.v
	sed $(EQ_JOB_EDITS) tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# PLACED EQUIVALENCE
# The job takes no synthesis stages, since repair has resized and added cells, and it proves without them.
# The stitched chains drive the scan outputs, so these leave the reference, and in a copy of the netlist
# they become plain wires that nothing reads; a form that the edit misses stops the target. The copies of split
# clock gates (LDC16) have no partner in the RTL, so checks/gate_merge.py folds each into its gate after checking
# that both take the same nets; without the fold the check ends inconclusive. The placement is read as it
# stands and never remade, because a stale flow file would start the whole layout again.
EQ_PLACED_DIR = $(realpath $(FLOW_WORK))/eq_placed
EQ_PLACED_REMOVE_PORTS ?= scan_out
EQ_PLACED_BUDGET_S ?= 600
EQ_PLACED_PORTS = ($(subst $(eval) ,|,$(strip $(EQ_PLACED_REMOVE_PORTS))))

.PHONY: equivalence-placed equivalence-placed-plants
equivalence-placed:
	test -s $(FLOW_RESULTS)/3_place.odb || (echo "no placement in $(FLOW_RESULTS)"; exit 1)
	rm -rf $(EQ_PLACED_DIR) && mkdir -p $(EQ_PLACED_DIR)/in
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_NETLIST=$(EQ_PLACED_DIR)/placed.v $(LAYOUT_RUN) flow/write_netlist.tcl \
	    > $(EQ_PLACED_DIR)/write_netlist.log 2>&1 || (tail -20 $(EQ_PLACED_DIR)/write_netlist.log; exit 1)
	$(GATESYN) ref --top ldc_top $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_PLACED_REMOVE_PORTS)) \
	    --findings $(EQ_PLACED_DIR)/reference.findings -o $(EQ_PLACED_DIR)/in/reference.v \
	    $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)) > $(EQ_PLACED_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQ_PLACED_DIR)/reference.log; exit 1)
	sed -E -e '/^\s*$(EQ_PLACED_PORTS),$$/d' -e 's/^(\s*)output(\s+(\[[0-9]+:[0-9]+\]\s+)?$(EQ_PLACED_PORTS);)$$/\1wire\2/' \
	    $(EQ_PLACED_DIR)/placed.v > $(EQ_PLACED_DIR)/ported.v
	python3 checks/gate_merge.py --netlist $(EQ_PLACED_DIR)/ported.v --out $(EQ_PLACED_DIR)/in/netlist.v \
	    --report $(EQ_PLACED_DIR)/gate_merge.txt
	test $$(grep -c -E '^\s*wire\s+(\[[0-9]+:[0-9]+\]\s+)?$(EQ_PLACED_PORTS);$$' $(EQ_PLACED_DIR)/in/netlist.v) \
	    -eq $(words $(EQ_PLACED_REMOVE_PORTS)) || (echo "$(EQ_PLACED_REMOVE_PORTS) not all turned into wires"; exit 1)
	grep -n -E '^\s*$(EQ_PLACED_PORTS)[,)]' $(EQ_PLACED_DIR)/in/netlist.v; test $$? -eq 1
	sed $(EQ_JOB_EDITS) -e '/^hints:/d' -e 's|^budget_wall_s:.*|budget_wall_s: $(EQ_PLACED_BUDGET_S)|' \
	    tools/eqcheck.yaml.in > $(EQ_PLACED_DIR)/job.yaml
	cd $(EQ_PLACED_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; exit $$status

# PLACED EQUIVALENCE PLANTS
# On the netlist of the last equivalence-placed run: a gate copy given another gate's enable must stop the fold,
# and a register moved to another gate's clock must fail the check: exit 1 (a difference) or 2 (no proof), never
# 0, and not a refused input (3 and above).
EQ_PLANT_DIR = $(EQ_PLACED_DIR)_plants

equivalence-placed-plants:
	test -s $(EQ_PLACED_DIR)/ported.v || (echo "no netlist of an equivalence-placed run in $(EQ_PLACED_DIR)"; exit 1)
	rm -rf $(EQ_PLANT_DIR) && mkdir -p $(EQ_PLANT_DIR)/register/in
	python3 checks/gate_merge_plant.py enable --netlist $(EQ_PLACED_DIR)/ported.v --out $(EQ_PLANT_DIR)/enable.v
	python3 checks/gate_merge.py --netlist $(EQ_PLANT_DIR)/enable.v --out $(EQ_PLANT_DIR)/enable_merged.v \
	    --report $(EQ_PLANT_DIR)/enable.txt > $(EQ_PLANT_DIR)/enable.log 2>&1; status=$$?; cat $(EQ_PLANT_DIR)/enable.log; \
	    if [ $$status -eq 1 ] && grep -q '^gate merge FAIL: GATE of' $(EQ_PLANT_DIR)/enable.log; then echo "plant enable: caught by the fold"; \
	    else echo "plant enable: NOT caught (exit $$status)"; exit 1; fi
	python3 checks/gate_merge_plant.py register --netlist $(EQ_PLACED_DIR)/ported.v --out $(EQ_PLANT_DIR)/register.v
	python3 checks/gate_merge.py --netlist $(EQ_PLANT_DIR)/register.v --out $(EQ_PLANT_DIR)/register/in/netlist.v \
	    --report $(EQ_PLANT_DIR)/register.txt
	cp $(EQ_PLACED_DIR)/in/reference.v $(EQ_PLACED_DIR)/in/reference.v.boxes $(EQ_PLANT_DIR)/register/in/
	cp $(EQ_PLACED_DIR)/job.yaml $(EQ_PLANT_DIR)/register/job.yaml
	cd $(EQ_PLANT_DIR)/register && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; \
	    if [ $$status -eq 1 ] || [ $$status -eq 2 ]; then echo "plant register: the job fails (exit $$status)"; \
	    else echo "plant register: NOT caught (exit $$status)"; exit 1; fi
