# HOLD IN EVERY MODE
# The flow times func alone, so the other modes get their own hold repair on the global routes. Each
# file sets its own case analysis over the last one, and func is read again at the end for the stages
# that follow. Shift paths end at the scan inputs, so their buffers leave the functional paths alone.
set ::clock_tree_built 1
foreach mode {shift capture mbist} {
    source [file join [file dirname $::env(LDC_FLOW_SDC)] ldc_$mode.sdc]
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    utl::info FLW 970 [format "Hold in %s before repair: %.3f ns." $mode [worst_slack -min]]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
source $::env(LDC_FLOW_SDC)
set_propagated_clock [all_clocks]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_modes.rpt
estimate_parasitics -global_routing
check_placement -verbose
