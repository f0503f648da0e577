# SYSTEM BENCHES
# Benches around ldc_top for design-review rows R22 and R23: a core reset inside an MBIST run on the RTL,
# and the TAP data register held through scan shift on the RTL and on a netlist with its chains. A run
# passes only when the simulator exits 0 and the bench printed its own pass line. Expects POPPY,
# NETSIM_MODELS and the scan-chains target from tools/sim.mk, and FINAL_NETLIST, RTL_LIST_<release> and
# NETSIM_DEFINES from the Makefile, and synth from tools/tools.mk.
SYSTEM_DIR ?= build/system_$(RELEASE_TAG)
SYSTEM_RTL ?= $(RTL_LIST_$(RELEASE))
SYSTEM_NETLIST ?= $(FINAL_NETLIST)
SYSTEM_THREADS ?= 2
SYSTEM_CHAINS = $(SYSTEM_DIR)/chains

# $(1) log, $(2) bench top, $(3) design files, $(4) more options
define system_sim
	$(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(NETSIM_DEFINES)) -I . +incdir+tests/netlist \
	    --threads $(SYSTEM_THREADS) --build-threads $(SYSTEM_THREADS) --seed 1 --top $(2) $(NETSIM_MODELS) \
	    $(3) $(4) > $(1) 2>&1 < /dev/null
endef

# $(1) log, $(2) test name, $(3) run label
define system_judge
	code=$$?; \
	if [ $$code -eq 0 ] && grep -qx 'NETSIM PASS $(2)' $(1); then echo "$(3): pass"; \
	else echo "$(3): FAIL (exit $$code), see $(1)"; grep -h -m5 -e '^ERROR' -e '^NETSIM FAIL' $(1); status=1; fi
endef

# $(1) log, $(2) test name, $(3) run label, $(4) message the plant must cause
define system_caught
	code=$$?; \
	if grep -qx 'NETSIM FAIL $(2).*' $(1) && ! grep -q '^NETSIM PASS' $(1) && grep -qF -- '$(4)' $(1); then \
	    echo "$(3): caught (exit $$code), $$(grep -c '^ERROR' $(1)) errors"; \
	else echo "$(3): NOT caught (exit $$code), no '$(4)' with a fail line in $(1)"; status=1; fi
endef

SYSTEM_R23_BENCH = tests/system/ldc_mbist_reset_tb.sv
SYSTEM_R22_BENCH = tests/netlist/ldc_tap_hold_tb.sv

.PHONY: system-tests system-plants mbist-clear-plant map-dout-stuck

system-tests:
	@test -f $(SYSTEM_NETLIST) || { echo "system-tests: no netlist $(SYSTEM_NETLIST)"; exit 1; }
	mkdir -p $(SYSTEM_DIR)
	$(MAKE) --no-print-directory scan-chains NETLIST=$(SYSTEM_NETLIST) NETSIM_DIR=$(SYSTEM_CHAINS) > $(SYSTEM_DIR)/chains.log 2>&1 \
	    || { tail -5 $(SYSTEM_DIR)/chains.log; exit 1; }
	@status=0; \
	$(call system_sim,$(SYSTEM_DIR)/mbist_reset_rtl.log,ldc_mbist_reset_tb,-f $(SYSTEM_RTL) $(SYSTEM_R23_BENCH)); \
	$(call system_judge,$(SYSTEM_DIR)/mbist_reset_rtl.log,mbist_reset,R23 core reset in MBIST on the RTL); \
	$(call system_sim,$(SYSTEM_DIR)/tap_hold_rtl.log,ldc_tap_hold_tb,-f $(SYSTEM_RTL) $(SYSTEM_R22_BENCH)); \
	$(call system_judge,$(SYSTEM_DIR)/tap_hold_rtl.log,tap_hold,R22 TAP hold on the RTL); \
	$(call system_sim,$(SYSTEM_DIR)/tap_hold_netlist.log,ldc_tap_hold_tb,$(SYSTEM_NETLIST) $(SYSTEM_R22_BENCH),-DLDC_SCAN_CHAINS +incdir+$(SYSTEM_CHAINS)/include); \
	$(call system_judge,$(SYSTEM_DIR)/tap_hold_netlist.log,tap_hold,R22 TAP hold on $(SYSTEM_NETLIST)); \
	grep -h '^chain [0-9]' $(SYSTEM_DIR)/tap_hold_netlist.log; \
	exit $$status

# PLANTED FAULTS
# R23: the fault fixed in 0d71aef, a held entry that takes the capture register while mbist_block is high.
# R22: the TAP data register clocked through a gate with the common test enable, on the RTL and on its
# synthesized netlist. Each plant runs on its own copy of the RTL, after the clean runs of the same bench.
SYSTEM_PLANTS = $(SYSTEM_DIR)/plants
SYSTEM_R23_PLANT = s/^      end else if (mbist_clear || mbist_block) begin$$/      end else if (mbist_clear) begin/
SYSTEM_R22_PLANT = tests/system/tap_dr_gate.patch

system-plants:
	rm -rf $(SYSTEM_PLANTS)
	mkdir -p $(SYSTEM_PLANTS)/r23 $(SYSTEM_PLANTS)/r22
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SYSTEM_PLANTS)/synth RTL_LIST=$(SYSTEM_RTL) > $(SYSTEM_PLANTS)/synth.log 2>&1 \
	    || { tail -5 $(SYSTEM_PLANTS)/synth.log; exit 1; }
	cp -r rtl $(SYSTEM_PLANTS)/r23/rtl
	sed -i -e '$(SYSTEM_R23_PLANT)' $(SYSTEM_PLANTS)/r23/rtl/ldc_hitless.sv
	@! cmp -s rtl/ldc_hitless.sv $(SYSTEM_PLANTS)/r23/rtl/ldc_hitless.sv || { echo "system-plants: the R23 plant changed nothing"; exit 1; }
	sed -e 's|^rtl/|$(SYSTEM_PLANTS)/r23/rtl/|' $(SYSTEM_RTL) > $(SYSTEM_PLANTS)/r23/files.f
	cp -r rtl $(SYSTEM_PLANTS)/r22/rtl
	patch -p1 -d $(SYSTEM_PLANTS)/r22 --no-backup-if-mismatch < $(SYSTEM_R22_PLANT) \
	    || { echo "system-plants: $(SYSTEM_R22_PLANT) does not apply to this RTL"; exit 1; }
	sed -e 's|^rtl/|$(SYSTEM_PLANTS)/r22/rtl/|' $(SYSTEM_RTL) > $(SYSTEM_PLANTS)/r22/files.f
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SYSTEM_PLANTS)/r22/synth RTL_LIST=$(SYSTEM_PLANTS)/r22/files.f \
	    > $(SYSTEM_PLANTS)/r22/synth.log 2>&1 || { tail -5 $(SYSTEM_PLANTS)/r22/synth.log; exit 1; }
	@status=0; \
	$(call system_sim,$(SYSTEM_PLANTS)/mbist_reset_clean.log,ldc_mbist_reset_tb,-f $(SYSTEM_RTL) $(SYSTEM_R23_BENCH)); \
	$(call system_judge,$(SYSTEM_PLANTS)/mbist_reset_clean.log,mbist_reset,control R23 on the RTL); \
	$(call system_sim,$(SYSTEM_PLANTS)/tap_hold_clean.log,ldc_tap_hold_tb,-f $(SYSTEM_RTL) $(SYSTEM_R22_BENCH)); \
	$(call system_judge,$(SYSTEM_PLANTS)/tap_hold_clean.log,tap_hold,control R22 on the RTL); \
	$(call system_sim,$(SYSTEM_PLANTS)/tap_hold_synth_clean.log,ldc_tap_hold_tb,$(SYSTEM_PLANTS)/synth/ldc_top.v $(SYSTEM_R22_BENCH)); \
	$(call system_judge,$(SYSTEM_PLANTS)/tap_hold_synth_clean.log,tap_hold,control R22 on the synthesized netlist); \
	if [ $$status -ne 0 ]; then echo "system-plants: a control failed, so no plant is judged"; exit 1; fi; \
	$(call system_sim,$(SYSTEM_PLANTS)/r23/mbist_reset.log,ldc_mbist_reset_tb,-f $(SYSTEM_PLANTS)/r23/files.f $(SYSTEM_R23_BENCH)); \
	$(call system_caught,$(SYSTEM_PLANTS)/r23/mbist_reset.log,mbist_reset,plant R23 on the RTL,before the map is written); \
	grep -h '^held entries not 0' $(SYSTEM_PLANTS)/r23/mbist_reset.log; \
	$(call system_sim,$(SYSTEM_PLANTS)/r22/tap_hold_rtl.log,ldc_tap_hold_tb,-f $(SYSTEM_PLANTS)/r22/files.f $(SYSTEM_R22_BENCH)); \
	$(call system_caught,$(SYSTEM_PLANTS)/r22/tap_hold_rtl.log,tap_hold,plant R22 on the RTL,the data register changed during scan shift); \
	$(call system_sim,$(SYSTEM_PLANTS)/r22/tap_hold_synth.log,ldc_tap_hold_tb,$(SYSTEM_PLANTS)/r22/synth/ldc_top.v $(SYSTEM_R22_BENCH)); \
	$(call system_caught,$(SYSTEM_PLANTS)/r22/tap_hold_synth.log,tap_hold,plant R22 on its synthesized netlist,the data register changed during scan shift); \
	exit $$status

# MBIST CLEAR
# The collar's result load without the MBIST clear, the sign-off's control mutant 92 in every collar at
# once, so each keeps its first failure until reset. On the synthesized netlist of the planted RTL, the
# clean MBIST run after the run with a stuck cell in every macro must name all twelve macros as not
# cleared. The second plant is the mutant where the sign-off puts it, in port 2 bank 0's collar alone,
# forced on the unplanted netlist, and that run must name this macro alone. The unplanted netlist of the
# same release runs the bench first and must pass.
MBIST_CLEAR_DIR ?= $(SYSTEM_DIR)/mbist_clear
MBIST_CLEAR_PLANT = s/^  assign result_load = clear || (mismatch \&\& !fail);$$/  assign result_load = mismatch \&\& !fail;/
MBIST_CLEAR_FORCE = tests/system/ldc_collar_clear_force.sv
MBIST_CLEAR_MESSAGE = the result of the run before was not cleared
MBIST_CLEAR_LAST_RUN = clean run after every macro

mbist-clear-plant:
	rm -rf $(MBIST_CLEAR_DIR)
	mkdir -p $(MBIST_CLEAR_DIR)/plant
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(MBIST_CLEAR_DIR)/synth RTL_LIST=$(SYSTEM_RTL) > $(MBIST_CLEAR_DIR)/synth.log 2>&1 \
	    || { tail -5 $(MBIST_CLEAR_DIR)/synth.log; exit 1; }
	cp -r rtl $(MBIST_CLEAR_DIR)/plant/rtl
	sed -i -e '$(MBIST_CLEAR_PLANT)' $(MBIST_CLEAR_DIR)/plant/rtl/ldc_mbist_collar.sv
	@! cmp -s rtl/ldc_mbist_collar.sv $(MBIST_CLEAR_DIR)/plant/rtl/ldc_mbist_collar.sv \
	    || { echo "mbist-clear-plant: the plant changed nothing"; exit 1; }
	sed -e 's|^rtl/|$(MBIST_CLEAR_DIR)/plant/rtl/|' $(SYSTEM_RTL) > $(MBIST_CLEAR_DIR)/plant/files.f
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(MBIST_CLEAR_DIR)/plant/synth RTL_LIST=$(MBIST_CLEAR_DIR)/plant/files.f \
	    > $(MBIST_CLEAR_DIR)/plant/synth.log 2>&1 || { tail -5 $(MBIST_CLEAR_DIR)/plant/synth.log; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory sim-mbist NETLIST=$(MBIST_CLEAR_DIR)/synth/ldc_top.v NETSIM_DIR=$(MBIST_CLEAR_DIR)/clean \
	    NETSIM_THREADS=$(SYSTEM_THREADS) > $(MBIST_CLEAR_DIR)/clean.log 2>&1 < /dev/null; \
	$(call system_judge,$(MBIST_CLEAR_DIR)/clean/mbist.log,mbist,control MBIST on the synthesized netlist); \
	if [ $$status -ne 0 ]; then echo "mbist-clear-plant: the control failed, so the plant is not judged"; exit 1; fi; \
	$(MAKE) --no-print-directory sim-mbist NETLIST=$(MBIST_CLEAR_DIR)/plant/synth/ldc_top.v NETSIM_DIR=$(MBIST_CLEAR_DIR)/plant/sim \
	    NETSIM_THREADS=$(SYSTEM_THREADS) > $(MBIST_CLEAR_DIR)/plant/sim.log 2>&1 < /dev/null; \
	$(call system_caught,$(MBIST_CLEAR_DIR)/plant/sim/mbist.log,mbist,plant MBIST clear on its synthesized netlist,$(MBIST_CLEAR_MESSAGE)); \
	kept=$$(grep -c '^ERROR: .*: $(MBIST_CLEAR_LAST_RUN): .*, $(MBIST_CLEAR_MESSAGE)$$' $(MBIST_CLEAR_DIR)/plant/sim/mbist.log); \
	echo "$(MBIST_CLEAR_LAST_RUN): $$kept of 12 macros not cleared"; \
	if [ "$$kept" -ne 12 ]; then echo "mbist-clear-plant: expected all 12 macros not cleared"; status=1; fi; \
	grep -h 'failing macros' $(MBIST_CLEAR_DIR)/plant/sim/mbist.log; \
	$(MAKE) --no-print-directory sim-mbist NETLIST=$(MBIST_CLEAR_DIR)/synth/ldc_top.v NETSIM_DIR=$(MBIST_CLEAR_DIR)/one_collar \
	    NETSIM_THREADS=$(SYSTEM_THREADS) NETSIM_ARGS=$(MBIST_CLEAR_FORCE) > $(MBIST_CLEAR_DIR)/one_collar.log 2>&1 < /dev/null; \
	$(call system_caught,$(MBIST_CLEAR_DIR)/one_collar/mbist.log,mbist,plant MBIST clear in the port 2 bank 0 collar alone,$(MBIST_CLEAR_MESSAGE)); \
	kept=$$(grep '^ERROR: .*: $(MBIST_CLEAR_LAST_RUN): .*, $(MBIST_CLEAR_MESSAGE)$$' $(MBIST_CLEAR_DIR)/one_collar/mbist.log \
	    | sed -e 's/^ERROR: .*: $(MBIST_CLEAR_LAST_RUN): \(.*\) fail 1 address .*/\1/' | paste -s -d ,); \
	echo "$(MBIST_CLEAR_LAST_RUN): not cleared: $${kept:-none}"; \
	if [ "$$kept" != "port 2 bank 0" ]; then echo "mbist-clear-plant: expected port 2 bank 0 alone not cleared"; status=1; fi; \
	exit $$status

# MAP READ DATA PINS THAT THE PIN PATTERNS CANNOT SEE
# One map A_DOUT bit above 16 held at 0 during the MBIST bench's fault run, each case PORT:BIT. The case
# passes when MBIST names that map alone, at address 0, where March C- first reads a 1. The bench's run
# with a stuck cell in every macro is left out, because the pin would fail that map at address 0 there.
MAP_STUCK_CASES ?= 0:17 0:40 0:63 3:40

map-dout-stuck:
	@test -f $(SYSTEM_NETLIST) || { echo "map-dout-stuck: no netlist $(SYSTEM_NETLIST)"; exit 1; }
	mkdir -p $(SYSTEM_DIR)
	@status=0; for case in $(MAP_STUCK_CASES); do \
	    port=$${case%%:*}; bit=$${case##*:}; dir=$(SYSTEM_DIR)/map_stuck_$${port}_$${bit}; \
	    $(MAKE) --no-print-directory sim-mbist NETLIST=$(SYSTEM_NETLIST) NETSIM_DIR=$$dir NETSIM_THREADS=$(SYSTEM_THREADS) \
	        NETSIM_ARGS="tests/netlist/ldc_map_stuck.sv +inject=0 +bank_fault=-1 +every_macro=0 +map_fault=$$((8 + port)) +map_address=0 \
	        +map_bit=$$bit +map_value=0 +stuck_port=$$port +stuck_bit=$$bit +stuck_value=0" > $$dir.make.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "port $$port map A_DOUT[$$bit] at 0: $$(grep -h 'stuck at 0.*failing macros' $$dir/mbist.log)"; \
	    else echo "port $$port map A_DOUT[$$bit] at 0: FAIL, see $$dir/mbist.log"; grep -h -m4 -e '^ERROR' -e 'failing macros' $$dir/mbist.log; status=1; fi; \
	done; exit $$status
