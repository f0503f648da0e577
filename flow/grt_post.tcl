# MODES
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] cut_resistance.tcl]

# REPAIR
estimate_parasitics -global_routing
::mode_slacks "Before repair"
repair_design_helper
repair_timing_helper -skip_cell_moves
estimate_parasitics -global_routing
::mode_slacks "After repair"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
