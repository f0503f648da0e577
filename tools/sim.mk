# NETLIST SIMULATION
POPPY ?= poppy
NETLIST ?= $(SYNTH_NETLIST)
NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 3
NETSIM_SEED ?= 1
NETSIM_ARGS ?=
# Defines of the release at hand, NAME=VALUE
NETSIM_DEFINES ?=

# Four states from an unknown start, on the kit's cell models with their specify blocks off and
# the functional views of the two SRAM macros.
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_MODELS = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_INCLUDE = $(NETSIM_DIR)/include
NETSIM_CHAINS = $(NETSIM_INCLUDE)/scan_chains.svh

# A run passes only when the simulator exits 0 and the testbench printed its own pass line,
# so a run that stops early is never taken for a pass.
# $(1) test name, $(2) testbench top
define netsim_run
	@test -f $(NETLIST) || { echo "netsim: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(NETSIM_DIR)
	echo "netlist $(NETLIST)" > $(NETSIM_DIR)/$(1).log
	$(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(NETSIM_DEFINES)) +incdir+tests/netlist +incdir+$(NETSIM_INCLUDE) \
	    --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) --top $(2) \
	    $(NETSIM_MODELS) $(NETLIST) tests/netlist/$(2).sv $(NETSIM_ARGS) >> $(NETSIM_DIR)/$(1).log 2>&1; \
	    status=$$?; tail -12 $(NETSIM_DIR)/$(1).log; \
	    test $$status -eq 0 && grep -q '^NETSIM PASS $(1)$$' $(NETSIM_DIR)/$(1).log
endef

.PHONY: sim-xprop sim-mbist sim-tap sim-scan sim-capture netsim scan-chains sram-patterns sim-sram-pins

sim-xprop:
	$(call netsim_run,xprop,ldc_xprop_tb)

sim-mbist:
	$(call netsim_run,mbist,ldc_mbist_tb)

sim-tap:
	$(call netsim_run,tap,ldc_tap_tb)

# The chains are traced from the netlist itself, and a stale description is removed first.
scan-chains:
	@test -f $(NETLIST) || { echo "netsim: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(NETSIM_INCLUDE)
	rm -f $(NETSIM_CHAINS)
	python3 checks/scan_chains.py --netlist $(NETLIST) --models $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
	    --include $(NETSIM_CHAINS)

sim-scan: scan-chains
	$(call netsim_run,scan,ldc_scan_tb)

sim-capture: scan-chains
	$(call netsim_run,capture,ldc_capture_tb)

netsim: sim-xprop sim-tap sim-mbist sim-scan sim-capture

# SRAM FUNCTIONAL PINS
# The patterns come from the chain order and the fan-in of the macro pins of this netlist, so they
# are written again for every netlist. The clean run must pass, and every planted stuck pin must
# fail in its own macro and no other.
CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_FAULT_LIST = $(NETSIM_INCLUDE)/sram_faults.txt
# Stuck pins to plant instead of the six of the generator, each NAME=INSTANCE:PIN[BIT]:VALUE
SRAM_FAULTS ?=
SRAM_WATCHDOG_US = 8000
# Release 2.0 and LDC16 drive WEN and REN low whenever MEN is low.
SRAM_PATTERN_OPTIONS = $(if $(BASE_2_0),--enables-follow-select)

sram-patterns:
	@test -f $(NETLIST) || { echo "netsim: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(NETSIM_INCLUDE)
	rm -f $(NETSIM_INCLUDE)/sram_*
	python3 checks/sram_patterns.py --netlist $(NETLIST) --liberty $(CELL_LIBERTY) \
	    --models $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v --out $(NETSIM_INCLUDE) $(SRAM_PATTERN_OPTIONS) \
	    $(foreach fault,$(SRAM_FAULTS),--fault '$(fault)') \
	    > $(NETSIM_DIR)/sram_patterns.log 2>&1; status=$$?; cat $(NETSIM_DIR)/sram_patterns.log; exit $$status

sim-sram-pins: NETSIM_ARGS += +patterns=$(NETSIM_INCLUDE) +watchdog_us=$(SRAM_WATCHDOG_US)
sim-sram-pins: sram-patterns
	$(call netsim_run,sram,ldc_sram_tb)
	@test -s $(SRAM_FAULT_LIST) || { echo "netsim: no fault list $(SRAM_FAULT_LIST)"; exit 1; }
	@status=0; while read number name macro; do \
	    log=$(NETSIM_DIR)/sram_fault_$$name.log; \
	    echo "netlist $(NETLIST)" > $$log; \
	    $(POPPY) sim -nospecify -DFUNCTIONAL +incdir+tests/netlist +incdir+$(NETSIM_INCLUDE) \
	        --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) --top ldc_sram_tb \
	        $(NETSIM_MODELS) $(NETLIST) tests/netlist/ldc_sram_tb.sv $(NETSIM_ARGS) +fault=$$number +stop_on_fail=1 \
	        >> $$log 2>&1 < /dev/null; \
	    if grep -q '^NETSIM PASS' $$log || ! grep -q '^NETSIM FAIL sram' $$log; then \
	        echo "sram fault $$name: not caught"; status=1; \
	    elif ! grep -qxF "failing macros: $$macro" $$log; then \
	        echo "sram fault $$name: $$(grep '^failing macros' $$log || echo 'no result'), expected $$macro"; status=1; \
	    else \
	        echo "sram fault $$name: caught, failing macros: $$macro"; \
	    fi; \
	done < $(SRAM_FAULT_LIST); exit $$status

# LONG-COUNTER BENCH
# The self-checking bench with the east HFN and BFN preloaded by a deposit (tb/ldc_long_tb.sv), on the RTL of
# the release at hand, in the simulator. It passes only when the simulator exits 0, both preloads were made
# and the bench's last line is its pass line.
BENCH_LONG_DIR ?= build/bench_long_$(RELEASE_TAG)
BENCH_LONG_RTL ?= $(RTL_LIST_$(RELEASE))
.PHONY: bench-long
bench-long:
	mkdir -p $(BENCH_LONG_DIR)
	$(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(NETSIM_DEFINES)) -I . $(NETSIM_MODELS) -f $(BENCH_LONG_RTL) tb/ldc_long_tb.sv \
	    --top ldc_tb --seed 1 +test=long_t14 +period_ns=8.138 > $(BENCH_LONG_DIR)/long_t14.log 2>&1; \
	    status=$$?; grep -v warning $(BENCH_LONG_DIR)/long_t14.log | tail -8; \
	    test $$status -eq 0 && test $$(grep -c '^east preload: ' $(BENCH_LONG_DIR)/long_t14.log) -eq 2 \
	    && test "$$(tail -n 1 $(BENCH_LONG_DIR)/long_t14.log)" = "BENCH PASS" \
	    && ! grep -q 'BENCH FAIL' $(BENCH_LONG_DIR)/long_t14.log \
	    || { echo "bench-long: FAIL"; exit 1; }
	@echo "bench-long: PASS"

# BENCH DEFINES
# The bench stops at time 0 on a missing or malformed define, fails on a wrong expected LDC_ID, container
# count or IDCODE part number, and fails on the lock loss clear alone when the clear is switched on over
# release 1.2's RTL. Each case runs one test of the bench in the simulator, with the bench defines of a
# design description and one of them changed or left out.
BENCH_DEFINES_DIR ?= build/bench_defines
design_defines = $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1]))["bench"]["defines"]; \
    print(" ".join(name + "=" + value for name, value in defines.items()))' $(1))
DEFINES_2_0 = $(call design_defines,design.json)
DEFINES_1_2 = $(call design_defines,design_1_2.json)
DEFINES_16 = $(call design_defines,design_16.json)

# $(1) case, $(2) RTL list, $(3) defines, $(4) test
define bench_defines_case
	$(POPPY) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(3)) -I . $(NETSIM_MODELS) -f $(2) tb/ldc_tb.sv \
	    --threads $(NETSIM_THREADS) --top ldc_tb --seed 1 +test=$(4) +period_ns=8.138 > $(BENCH_DEFINES_DIR)/$(1).log 2>&1 < /dev/null; \
	    echo "simulator exit $$?" >> $(BENCH_DEFINES_DIR)/$(1).log
endef

.PHONY: bench-defines
bench-defines:
	@test -n "$(DEFINES_2_0)" && test -n "$(DEFINES_1_2)" && test -n "$(DEFINES_16)" \
	    || { echo "bench-defines: the bench defines of a design description could not be read"; exit 1; }
	rm -rf $(BENCH_DEFINES_DIR)
	mkdir -p $(BENCH_DEFINES_DIR)
	$(call bench_defines_case,missing,rtl/files.f,$(filter-out LDC_EXPECT_ID=%,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,malformed,rtl/files.f,$(patsubst LDC_EXPECT_IDCODE_VERSION=%,LDC_EXPECT_IDCODE_VERSION=2x,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,wrong_id,rtl/files.f,$(patsubst LDC_EXPECT_ID=%,LDC_EXPECT_ID=4C440201,$(DEFINES_2_0)),reg_reset)
	$(call bench_defines_case,clear_on_1_2,rtl/release_1/files_1_2.f,$(patsubst LDC_CHECK_LOSS_CLEAR=%,LDC_CHECK_LOSS_CLEAR=1,$(DEFINES_1_2)),relock)
	$(call bench_defines_case,count_missing,rtl/files.f,$(filter-out LDC_CONTAINERS=%,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,count_malformed,rtl/files.f,$(patsubst LDC_CONTAINERS=%,LDC_CONTAINERS=1x,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,count_range,rtl/files.f,$(patsubst LDC_CONTAINERS=%,LDC_CONTAINERS=17,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,count_12_on_16,rtl/files_16.f,$(patsubst LDC_CONTAINERS=%,LDC_CONTAINERS=12,$(DEFINES_16)),all_resets)
	$(call bench_defines_case,count_16_on_12,rtl/files.f,$(patsubst LDC_CONTAINERS=%,LDC_CONTAINERS=16,$(DEFINES_2_0)),all_resets)
	$(call bench_defines_case,part_missing,rtl/files.f,$(filter-out LDC_EXPECT_IDCODE_PART=%,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,part_malformed,rtl/files.f,$(patsubst LDC_EXPECT_IDCODE_PART=%,LDC_EXPECT_IDCODE_PART=4C1,$(DEFINES_2_0)),first_access)
	$(call bench_defines_case,part_4C44_on_16,rtl/files_16.f,$(patsubst LDC_EXPECT_IDCODE_PART=%,LDC_EXPECT_IDCODE_PART=4C44,$(DEFINES_16)),tap)
	python3 checks/bench_defines.py --dir $(BENCH_DEFINES_DIR)
