# STATIC IR AT THE MBIST LOAD
# The drop per rail at MBIST on every macro and at full traffic, each from a simulation of the final
# netlist, on the routed database with its extracted parasitics, and the current through each supply
# tap. The macros' internal power is counted edge by edge from the same dumps. Expects FINAL_WORK,
# FINAL_DB and FLOW_PARASITICS from flow/flow.mk, LAYOUT_RUN and PLATFORM_DIR from tools/tools.mk.
IR_DIR ?= build/ir_mbist
IR_THREADS ?= 4
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 2.0
IR_NETLIST ?= $(FINAL_WORK)/results/final.v
IR_DB ?= $(FINAL_DB)
IR_SPEF ?= $(FLOW_PARASITICS)/typ.spef
IR_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
IR_CORNER ?= typ_1p20V_25C
IR_CELL_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(IR_CORNER).lib
IR_MACRO_LIBERTY_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IR_PASS_mbist = ^NETSIM PASS mbist_activity$$
IR_PASS_traffic = ^BENCH PASS$$

include tools/ir_sim.mk

# KEPT DUMPS
# IR_KEEP_ACTIVITY=1 takes the dumps and simulation logs already in IR_DIR instead of simulating again,
# for a layout whose dumps were made before. Each log must still hold its pass line and window.
IR_KEEP_ACTIVITY ?= 0
IR_ACTIVITY_STEP = $(if $(filter 1,$(IR_KEEP_ACTIVITY)),ir-activity-kept,ir-activity)

define ir_kept_dump
	@test -f $(IR_DIR)/$(1).vcd || { echo "ir-mbist: no dump $(IR_DIR)/$(1).vcd"; exit 1; }
	@grep -q '$(IR_PASS_$(1))' $(IR_DIR)/$(1)_sim.log && grep -q '^ACTIVITY WINDOW' $(IR_DIR)/$(1)_sim.log \
	    || { echo "ir-mbist: no pass line or window in $(IR_DIR)/$(1)_sim.log"; exit 1; }
endef

.PHONY: ir-activity-kept
ir-activity-kept:
	$(call ir_kept_dump,mbist)
	$(call ir_kept_dump,traffic)

# MACRO POWER
# $(1) load, $(2) scope of the design in the dump
define ir_macro_power
	python3 checks/register_activity.py events --vcd $(IR_DIR)/$(1).vcd --scope $(2) --out $(IR_DIR)/$(1).events
	python3 checks/macro_access.py power --netlist $(IR_NETLIST) --events $(IR_DIR)/$(1).events \
	    --window "$$(awk '/^ACTIVITY WINDOW/ {print $$3 "ps:" $$4 "ps"}' $(IR_DIR)/$(1)_sim.log)" \
	    --cell-liberty $(IR_CELL_LIBERTY) --liberty-dir $(IR_MACRO_LIBERTY_DIR) --corner $(IR_CORNER) \
	    --out $(IR_DIR)/$(1).macros --report $(IR_DIR)/$(1).macro_power.txt
endef

# The layout files are checked here and never named as prerequisites, so this target can never
# start a rebuild of the layout.
# $(1) load, $(2) mode, $(3) scope of the design in the dump
define ir_load_run
	FLOW_DB=$(IR_DB) FLOW_SPEF=$(IR_SPEF) LDC_SDC=constraints/ldc_$(2).sdc IR_LOAD=$(1) IR_DIR=$(IR_DIR) \
	    IR_SCOPE=$(3) IR_ACTIVITY=$(IR_DIR)/$(1).vcd IR_MACROS=$(IR_DIR)/$(1).macros IR_CELL_LIBERTY=$(IR_CELL_LIBERTY) \
	    IR_BEGIN_PS=$$(awk '/^ACTIVITY WINDOW/ {print $$3}' $(IR_DIR)/$(1)_sim.log) \
	    IR_END_PS=$$(awk '/^ACTIVITY WINDOW/ {print $$4}' $(IR_DIR)/$(1)_sim.log) \
	    $(LAYOUT_RUN) flow/ir_load.tcl > $(IR_DIR)/$(1).log 2>&1 || (tail -20 $(IR_DIR)/$(1).log; exit 1)
endef

.PHONY: ir-mbist
ir-mbist: TOOL_THREADS = $(IR_THREADS)
ir-mbist: $(IR_ACTIVITY_STEP)
	@for file in $(IR_DB) $(IR_SPEF) $(IR_NETLIST); do test -f $$file || { echo "ir-mbist: no $$file"; exit 1; }; done
	rm -f $(IR_DIR)/*.result $(IR_DIR)/*.voltage.csv $(IR_DIR)/*.em.csv $(IR_DIR)/*.vsrc $(IR_DIR)/*.taps \
	    $(IR_DIR)/*.events $(IR_DIR)/*.macros $(IR_DIR)/*.macro_power.txt $(IR_DIR)/ir_mbist.txt $(IR_DIR)/ir_taps.txt
	$(call ir_macro_power,mbist,ldc_mbist_activity_tb/dut)
	$(call ir_load_run,mbist,mbist,ldc_mbist_activity_tb/dut)
	$(call ir_macro_power,traffic,ldc_traffic_activity_tb/bench/dut)
	$(call ir_load_run,traffic,func,ldc_traffic_activity_tb/bench/dut)
	python3 checks/ir_loads.py --dir $(IR_DIR) --loads mbist traffic --macro-load mbist \
	    --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --report $(IR_DIR)/ir_mbist.txt
	python3 checks/ir_taps.py --dir $(IR_DIR) --loads mbist traffic --scale $(IR_SCALE) \
	    --tech-lef $(IR_TECH_LEF) --layout $(IR_DB) --report $(IR_DIR)/ir_taps.txt
