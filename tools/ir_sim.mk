# IR LOAD ACTIVITY
# Each load is simulated on the final netlist from an unknown start, on the kit's cell models with their
# specify blocks off, and dumped as VCD over its steady window only.
POPPY ?= poppy
IR_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IR_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IR_SIM_MODELS = $(IR_CELL_MODELS)/sg13g2_udp.v $(IR_CELL_MODELS)/sg13g2_stdcell.v \
    $(IR_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(IR_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(IR_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(IR_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
IR_CORE_PERIOD_NS ?= 8.138

# A dump counts only when the simulator exits 0, the testbench printed its pass line and the window
# was found.
# $(1) load, $(2) testbench top, $(3) sources and plusargs, $(4) pass line
define ir_sim_run
	@test -f $(IR_NETLIST) || { echo "ir-activity: no netlist $(IR_NETLIST)"; exit 1; }
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/$(1).vcd $(IR_DIR)/$(1)_sim.log
	$(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(NETSIM_DEFINES)) +incdir+tests/netlist --threads $(IR_THREADS) --seed 1 --top $(2) \
	    $(IR_SIM_MODELS) $(IR_NETLIST) $(3) +dump=$(IR_DIR)/$(1).vcd > $(IR_DIR)/$(1)_sim.log 2>&1; \
	    status=$$?; tail -3 $(IR_DIR)/$(1)_sim.log; \
	    test $$status -eq 0 && grep -q '$(4)' $(IR_DIR)/$(1)_sim.log && grep -q '^ACTIVITY WINDOW' $(IR_DIR)/$(1)_sim.log
endef

.PHONY: ir-activity
ir-activity:
	$(call ir_sim_run,mbist,ldc_mbist_activity_tb,tests/netlist/ldc_mbist_activity_tb.sv,$(IR_PASS_mbist))
	$(call ir_sim_run,traffic,ldc_traffic_activity_tb,tb/ldc_tb.sv tests/netlist/ldc_traffic_activity_tb.sv \
	    +test=workload +period_ns=$(IR_CORE_PERIOD_NS),$(IR_PASS_traffic))
