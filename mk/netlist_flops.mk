# NETLIST FLOPS
# The flops of a synthesized netlist by unit, and the register groups that the container count sets
# (held map entries, read pointers, open bits, sample and remap window widths) against COUNT
# containers. The netlist is read as it stands, so synthesize it first with the same SYNTH_DIR.
COUNT ?= 12
NETLIST_FLOPS_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)

.PHONY: netlist-flops
netlist-flops:
	@test -s $(SYNTH_NETLIST) || { echo "netlist-flops: no netlist $(SYNTH_NETLIST), synthesize it first"; exit 1; }
	python3 checks/netlist_flops.py --netlist $(SYNTH_NETLIST) --liberty $(NETLIST_FLOPS_LIBS) --containers $(COUNT)
