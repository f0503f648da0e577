TRIAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LDC_ROOT := $(abspath $(TRIAL_DIR)/../..)

# DESIGN
export DESIGN_NAME = revision_trial
export DESIGN_NICKNAME = revision_trial
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(LDC_ROOT)/rtl/ldc_revision.sv $(TRIAL_DIR)/revision_trial.sv
export SDC_FILE = $(TRIAL_DIR)/revision_trial.sdc

# FLOORPLAN
# The core starts on the Metal3 track grid of 0.42 um, as the block's does, so that the revision
# wiring lies on tracks.
export CORE_AREA = 24.0 26.46 168.0 162.54
export DIE_AREA = 0 0 192.0 189.0
export MAKE_TRACKS = $(LDC_ROOT)/flow/make_tracks.tcl
export PDN_TCL = $(TRIAL_DIR)/pdn.tcl
export PLACE_DENSITY = 0.45

# REVISION CLUSTERS
export PRE_FLOORPLAN_TCL = $(LDC_ROOT)/flow_2_0/revision_ties.tcl
export POST_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow_2_0/revision_ties.tcl
export POST_DETAIL_PLACE_TCL = $(LDC_ROOT)/flow_2_0/revision_ties.tcl
export POST_DETAIL_ROUTE_TCL = $(LDC_ROOT)/flow_2_0/revision_ties.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FILL
# Decap cells are left out because they break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
