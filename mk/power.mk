# POWER BY GROUP AND UNIT
# Every instance's power on the final layout at the typical corner, for the two activity dumps of the IR
# check over their own windows, summed by cell group and by unit and set beside the sign-off's instance
# table. Expects IR_DIR, IR_DB, IR_SPEF and IR_NETLIST from flow/ir.mk, LAYOUT_RUN from tools/tools.mk.
POWER_DIR ?= build/power_$(RELEASE_TAG)
POWER_THREADS ?= 4
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/power/instances.tsv

# $(1) load, $(2) mode, $(3) scope of the design in the dump, $(4) and $(5) window in ps
define power_run
	FLOW_DB=$(IR_DB) FLOW_SPEF=$(IR_SPEF) LDC_SDC=constraints/ldc_$(2).sdc POWER_ACTIVITY=$(IR_DIR)/$(1).vcd \
	    POWER_SCOPE=$(3) POWER_BEGIN_PS=$(4) POWER_END_PS=$(5) \
	    POWER_TSV=$(POWER_DIR)/$(1).instances.tsv POWER_PINS=$(POWER_DIR)/$(1).pins.tsv \
	    $(LAYOUT_RUN) flow/power_instances.tcl > $(POWER_DIR)/$(1).log 2>&1 || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
endef

# The macros' internal power is counted edge by edge over the same windows (macro_access.py power, from the
# events that ir-mbist leaves in IR_DIR), in place of the timer's, which takes its when conditions from
# independent pin duties and is far off once WEN and REN follow MEN (release 2.0).
# $(1) load, $(2) window FROM:TO
define power_macros
	python3 checks/macro_access.py power --netlist $(IR_NETLIST) --events $(IR_DIR)/$(1).events --window "$(2)" \
	    --cell-liberty $(IR_CELL_LIBERTY) --liberty-dir $(IR_MACRO_LIBERTY_DIR) --corner $(IR_CORNER) \
	    --out $(POWER_DIR)/$(1).macros --report $(POWER_DIR)/$(1).macro_power.txt
endef

# The own power target of the release at the workload, in mW; make signoff fails above it.
POWER_LIMIT_2.0 = 53.9

# The layout files are checked here and never named as prerequisites, so this target can never start a
# rebuild of the layout. The traffic window is the workload's throughput window, which ends before the
# core reset at the end of the dump.
.PHONY: power-breakdown
power-breakdown: TOOL_THREADS = $(POWER_THREADS)
power-breakdown:
	@for file in $(IR_DB) $(IR_SPEF) $(IR_NETLIST) $(IR_DIR)/traffic.vcd $(IR_DIR)/mbist.vcd \
	    $(IR_DIR)/traffic.events $(IR_DIR)/mbist.events \
	    $(IR_DIR)/traffic_sim.log $(IR_DIR)/mbist_sim.log $(POWER_SIGNOFF); do \
	    test -f $$file || { echo "power-breakdown: no $$file"; exit 1; }; done
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.instances.tsv $(POWER_DIR)/*.pins.tsv $(POWER_DIR)/*.macros $(POWER_DIR)/power_breakdown.txt
	from=$$(awk '$$1 == "FIGURE" && $$2 == "traffic_from_ns" {printf "%.0f", $$3 * 1000}' $(IR_DIR)/traffic_sim.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "traffic_to_ns" {printf "%.0f", $$3 * 1000}' $(IR_DIR)/traffic_sim.log); \
	test -n "$$from" -a -n "$$to" || { echo "power-breakdown: no traffic window in $(IR_DIR)/traffic_sim.log"; exit 1; }; \
	$(call power_run,traffic,func,ldc_traffic_activity_tb/bench/dut,$$from,$$to) && \
	$(call power_macros,traffic,$${from}ps:$${to}ps)
	from=$$(awk '/^ACTIVITY WINDOW/ {print $$3}' $(IR_DIR)/mbist_sim.log); \
	to=$$(awk '/^ACTIVITY WINDOW/ {print $$4}' $(IR_DIR)/mbist_sim.log); \
	test -n "$$from" -a -n "$$to" || { echo "power-breakdown: no MBIST window in $(IR_DIR)/mbist_sim.log"; exit 1; }; \
	$(call power_run,mbist,mbist,ldc_mbist_activity_tb/dut,$$from,$$to) && \
	$(call power_macros,mbist,$${from}ps:$${to}ps)
	python3 checks/power_breakdown.py --dir $(POWER_DIR) --loads traffic mbist --netlist $(IR_NETLIST) \
	    --macro-power traffic=$(POWER_DIR)/traffic.macros --macro-power mbist=$(POWER_DIR)/mbist.macros \
	    $(if $(POWER_LIMIT_$(RELEASE)),--limit traffic=$(POWER_LIMIT_$(RELEASE))) \
	    $(if $(POWER_SIGNOFF),--compare signoff=$(POWER_SIGNOFF)) --report $(POWER_DIR)/power_breakdown.txt

# CANDIDATES
# The savings of the power candidates, estimated from the tables of power-breakdown and power-activity.
POWER_CANDIDATES = $(POWER_DIR)/power_candidates.txt

.PHONY: power-candidates power
power-candidates:
	@for file in $(POWER_ACTIVITY_DIR)/flops_traffic.csv $(POWER_ACTIVITY_DIR)/flops_mbist.csv \
	    $(POWER_ACTIVITY_DIR)/macro_accesses_traffic.csv $(POWER_ACTIVITY_DIR)/macro_accesses_mbist.csv \
	    $(POWER_DIR)/traffic.instances.tsv $(POWER_DIR)/mbist.instances.tsv $(POWER_SIGNOFF); do \
	    test -f $$file || { echo "power-candidates: no $$file"; exit 1; }; done
	python3 checks/power_candidates.py \
	    --flops traffic=$(POWER_ACTIVITY_DIR)/flops_traffic.csv mbist=$(POWER_ACTIVITY_DIR)/flops_mbist.csv \
	    --power traffic=$(POWER_DIR)/traffic.instances.tsv mbist=$(POWER_DIR)/mbist.instances.tsv \
	    --signoff $(POWER_SIGNOFF) \
	    --accesses traffic=$(POWER_ACTIVITY_DIR)/macro_accesses_traffic.csv mbist=$(POWER_ACTIVITY_DIR)/macro_accesses_mbist.csv \
	    --liberty $(POWER_LIBERTY) --report $(POWER_CANDIDATES)

# Where the power goes on the final layout at the two IR loads, from the dumps that ir-activity leaves in
# IR_DIR.
power:
	$(MAKE) --no-print-directory power-breakdown
	$(MAKE) --no-print-directory power-activity
	$(MAKE) --no-print-directory power-candidates
