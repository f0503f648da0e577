# CLOCK GATE DISTANCES
# Every register below each clock gate of the final layout, through the clock tree's buffers, and its
# distance to the gate. The layout is checked here and never named as a prerequisite, so the target
# cannot start a layout run. FINAL_DEF comes from the Makefile and PLATFORM_DIR from the tools include.
GATE_DIR ?= build/gates_$(RELEASE_TAG)
GATE_LIMIT_UM ?=
GATE_SPLIT_RADIUS_UM ?= 100
GATE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: gate-distance
gate-distance:
	@test -f $(FINAL_DEF) || { echo "gate-distance: no final DEF $(FINAL_DEF)"; exit 1; }
	mkdir -p $(GATE_DIR)
	python3 checks/gate_distance.py --def $(FINAL_DEF) --lef $(GATE_LEFS) --table $(GATE_DIR)/gates.tsv \
	    --split-radius $(GATE_SPLIT_RADIUS_UM) $(if $(GATE_LIMIT_UM),--limit $(GATE_LIMIT_UM))
