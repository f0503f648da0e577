# INTEGRATION TABLES
# The layout tables of the integration notes, rewritten in place between their markers from the final DEF
# of the release at hand, the flow settings, the hand-off clock insertion file and the IR and tap reports. The
# layout files are only read, so this target never starts a layout stage. INTEGRATION_CONFIG_REV reads
# the settings of an earlier commit, for a layout of an earlier floorplan.
INTEGRATION_DOC ?= $(or $(INTEGRATION_DOC_$(RELEASE)),doc/integration.rst)
INTEGRATION_LAYOUT ?= final
INTEGRATION_CONFIG_REV ?=
HANDOFF_DIR ?= build/handoff
IR_DIR ?= build/ir_mbist

.PHONY: integration-tables
integration-tables:
	python3 checks/integration_tables.py --def $(FINAL_WORK)/results/final.def --config $(FLOW_SRC)/config.mk \
	    $(if $(INTEGRATION_CONFIG_REV),--config-rev $(INTEGRATION_CONFIG_REV)) \
	    --clocks $(HANDOFF_DIR)/clock_insertion.txt --ir $(IR_DIR)/ir_mbist.txt --taps $(IR_DIR)/ir_taps.txt \
	    --label $(INTEGRATION_LAYOUT) --db $(FINAL_DB) --update $(INTEGRATION_DOC)
