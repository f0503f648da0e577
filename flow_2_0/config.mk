FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LDC_ROOT := $(abspath $(FLOW_DIR)/..)
# Scripts that release 1.x uses alike are read from its folder; this folder holds release 2.0's own hooks,
# which the shared scripts source by LDC_HOOKS.
SHARED_DIR := $(LDC_ROOT)/flow
export LDC_HOOKS = $(FLOW_DIR)

# DESIGN
export DESIGN_NAME = ldc_top
export DESIGN_NICKNAME = ldc
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(LDC_ROOT)/build/synth/ldc_top.v
export SDC_FILE ?= $(LDC_ROOT)/constraints/ldc_func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LDC_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(LDC_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LDC_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LDC_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LDC_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LDC_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
# Core of 2,707.20 x 1,587.60 um (5,640 sites by 420 rows) for 52% utilization of route-4's 0.819 mm2
# of cells and the 1.407 mm2 of macros. The margins hold the supply ring, whose Metal5 sides are the
# north and south bars, and give a die of 2,758.08 x 1,723.68 um (1.60:1).
export CORE_AREA = 25.44 68.04 2732.64 1655.64
export DIE_AREA = 0 0 2758.08 1723.68
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(SHARED_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(SHARED_DIR)/pins.tcl
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get pitches of 0.48 um across and 0.42 um up.
export MAKE_TRACKS = $(SHARED_DIR)/make_tracks.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export MACRO_PLACE_HALO = 5 5

# POWER GRID
export PDN_TCL = $(SHARED_DIR)/pdn.tcl
export POST_PDN_TCL = $(SHARED_DIR)/pdn_feeds.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spare groups are placed first to cover every flop within 85 um, which leaves about 15 um for the moves
# of legal placement and repair below the 100 um target.
export SPARE_REACH = 85

# SCAN
# The flops were swapped after the floorplan. The chains are stitched by location once the cells are spread.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl

# CLOCK TREE
# The sink clusters stay within the fanout limit of 8, which binds clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.15
export PRE_CTS_TCL = $(SHARED_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SHARED_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LDC_FLOW_SDC = $(LDC_ROOT)/constraints/ldc_func.sdc

# REPAIR
# Repair keeps 0.12 ns of hold in hand against extraction. The scan clocks are balanced at the tree, so the
# margin no longer pays for the gap between their insertions.
export HOLD_SLACK_MARGIN = 0.12
export TNS_END_PERCENT = 100
# The repair after global routing runs in the hook, where every mode is timed.
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The layer adjustments are read at the floorplan, for the placer, and again before global routing.
export FASTROUTE_TCL = $(SHARED_DIR)/fastroute.tcl
# With over 1 ns of setup slack at global routing, the route is made without timing: timing-driven
# routes left a few more gcell edges over capacity at the gap mouths (route-14: 6 tracks against 1).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SHARED_DIR)/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(LDC_ROOT)/tools/drt_post.tcl

# FILL
# Decap cells are left out because they break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
