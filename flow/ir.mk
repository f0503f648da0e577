# STATIC IR AT THE MBIST LOAD
# The drop per rail at MBIST on all twelve macros and at full traffic, each from a simulation of the
# final netlist, on the routed database with its extracted parasitics, and the current through each
# supply tap. Expects FINAL_WORK, FINAL_DB and FLOW_PARASITICS from flow/flow.mk, LAYOUT_RUN and
# PLATFORM_DIR from tools/tools.mk.
IR_DIR ?= build/ir_mbist
IR_THREADS ?= 4
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 2.0
IR_NETLIST ?= $(FINAL_WORK)/results/final.v
IR_DB ?= $(FINAL_DB)
IR_SPEF ?= $(FLOW_PARASITICS)/typ.spef
IR_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef

include tools/ir_sim.mk

# The layout files are checked here and never named as prerequisites, so this target can never
# start a rebuild of the layout.
# $(1) load, $(2) mode, $(3) scope of the design in the dump
define ir_load_run
	FLOW_DB=$(IR_DB) FLOW_SPEF=$(IR_SPEF) LDC_SDC=constraints/ldc_$(2).sdc IR_LOAD=$(1) IR_DIR=$(IR_DIR) \
	    IR_SCOPE=$(3) IR_ACTIVITY=$(IR_DIR)/$(1).vcd \
	    IR_END_PS=$$(awk '/^ACTIVITY WINDOW/ {print $$4}' $(IR_DIR)/$(1)_sim.log) \
	    $(LAYOUT_RUN) flow/ir_load.tcl > $(IR_DIR)/$(1).log 2>&1 || (tail -20 $(IR_DIR)/$(1).log; exit 1)
endef

.PHONY: ir-mbist
ir-mbist: TOOL_THREADS = $(IR_THREADS)
ir-mbist: ir-activity
	@for file in $(IR_DB) $(IR_SPEF); do test -f $$file || { echo "ir-mbist: no $$file"; exit 1; }; done
	rm -f $(IR_DIR)/*.result $(IR_DIR)/*.voltage.csv $(IR_DIR)/*.em.csv $(IR_DIR)/*.vsrc $(IR_DIR)/*.taps \
	    $(IR_DIR)/ir_mbist.txt $(IR_DIR)/ir_taps.txt
	$(call ir_load_run,mbist,mbist,ldc_mbist_activity_tb/dut)
	$(call ir_load_run,traffic,func,ldc_traffic_activity_tb/bench/dut)
	python3 checks/ir_loads.py --dir $(IR_DIR) --loads mbist traffic --macro-load mbist \
	    --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --report $(IR_DIR)/ir_mbist.txt
	python3 checks/ir_taps.py --dir $(IR_DIR) --loads mbist traffic --scale $(IR_SCALE) \
	    --tech-lef $(IR_TECH_LEF) --layout $(IR_DB) --report $(IR_DIR)/ir_taps.txt
