# MODES
set hooks [expr {[info exists ::env(LDC_HOOKS)] ? $::env(LDC_HOOKS) : [file dirname [info script]]}]
source [file join $hooks modes.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]

# REPAIR
estimate_parasitics -global_routing
::mode_slacks "Before repair"
repair_design_helper
repair_timing_helper -skip_cell_moves
estimate_parasitics -global_routing
::mode_slacks "After repair"

# The repaired netlist is legalized and routed afresh rather than incrementally, because the incremental
# update left a few more gcell edges over capacity than a full route of the same cells (route-16: 16
# tracks against 7).
detailed_placement
global_route -congestion_iterations 30 -critical_nets_percentage 0 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

