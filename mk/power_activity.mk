# REGISTER AND MACRO ACTIVITY
# Flop and macro activity of the final netlist at the two IR loads, from the dumps of ir-activity: the
# traffic load over the throughput window of its FIGURE lines, the MBIST load over its ACTIVITY WINDOW.
# Expects IR_DIR and IR_NETLIST from flow/ir.mk and RELEASE_TAG from the Makefile. The netlist is
# checked here and never named as a prerequisite, so this target can never start a rebuild of the layout.
POWER_ACTIVITY_DIR ?= build/power_activity_$(RELEASE_TAG)
POWER_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_LIBERTY = $(POWER_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(POWER_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_SCOPE_traffic = ldc_traffic_activity_tb/bench/dut
POWER_SCOPE_mbist = ldc_mbist_activity_tb/dut

# Each dump is read once into per-net value changes, which both reports share.
POWER_LOADS = traffic mbist
$(POWER_LOADS:%=$(POWER_ACTIVITY_DIR)/%.events): $(POWER_ACTIVITY_DIR)/%.events: $(IR_DIR)/%.vcd \
    checks/register_activity.py
	@mkdir -p $(@D)
	python3 checks/register_activity.py events --vcd $< --scope $(POWER_SCOPE_$*) --out $@

POWER_EVENTS = traffic=$(POWER_ACTIVITY_DIR)/traffic.events mbist=$(POWER_ACTIVITY_DIR)/mbist.events
POWER_WINDOWS = traffic=$$(awk '/^FIGURE traffic_from_ns/ {from = $$3} /^FIGURE traffic_to_ns/ {to = $$3} \
    END {if (from != "" && to != "") print from "ns:" to "ns"}' $(IR_DIR)/traffic_sim.log) \
    mbist=$$(awk '/^ACTIVITY WINDOW/ {print $$3 "ps:" $$4 "ps"}' $(IR_DIR)/mbist_sim.log)
POWER_REFERENCE = traffic=$(IR_DIR)/traffic.result mbist=$(IR_DIR)/mbist.result

.PHONY: power-activity
power-activity: $(POWER_LOADS:%=$(POWER_ACTIVITY_DIR)/%.events) checks/register_activity.py checks/macro_access.py
	@test -f $(IR_NETLIST) || { echo "power-activity: no netlist $(IR_NETLIST)"; exit 1; }
	@for log in $(IR_DIR)/traffic_sim.log $(IR_DIR)/mbist_sim.log; do \
	    test -f $$log || { echo "power-activity: no $$log"; exit 1; }; done
	python3 checks/register_activity.py report --netlist $(IR_NETLIST) --events $(POWER_EVENTS) \
	    --window $(POWER_WINDOWS) --out-dir $(POWER_ACTIVITY_DIR) > $(POWER_ACTIVITY_DIR)/registers.log
	python3 checks/macro_access.py --netlist $(IR_NETLIST) --events $(POWER_EVENTS) --window $(POWER_WINDOWS) \
	    --liberty $(POWER_LIBERTY) --reference $(POWER_REFERENCE) --out-dir $(POWER_ACTIVITY_DIR) \
	    > $(POWER_ACTIVITY_DIR)/macros.log
	@echo "power-activity: $(POWER_ACTIVITY_DIR)/registers.txt $(POWER_ACTIVITY_DIR)/macros.txt"
