set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(LDC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(FLOW_REPORT) w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

# WHOLE DESIGN
note "Timing after placement (global, repair, legal), [file tail $::env(LDC_SDC)], placement parasitics, ideal clocks."
foreach corner {slow fast} {
    note [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
note "\nWorst setup paths at the slow corner:"
with_output_to_variable paths {report_checks -corner slow -path_delay max -group_path_count 5 -format end}
note $paths
with_output_to_variable paths {report_checks -corner slow -path_delay max -path_group clk_core -fields {slew cap fanout}}
note $paths

# SRAM PATHS
# Read paths start at the macro clocks and end at the capture registers; input hold ends at the macro pins.
set macros [get_cells -filter "ref_name == [lindex $macro_masters 0] || ref_name == [lindex $macro_masters 1]" *]
note "\nSRAM macros: [llength $macros]"
set read_paths [find_timing_paths -from $macros -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set worst_read 1e9
foreach path $read_paths { set worst_read [expr {min($worst_read, [$path slack])}] }
note [format "SRAM read paths (slow, setup): %d endpoints, worst slack %.3f ns" [llength $read_paths] [sta::time_sta_ui $worst_read]]
with_output_to_variable paths {report_checks -from $macros -corner slow -path_delay max}
note $paths
foreach corner {slow fast} {
    set hold_paths [find_timing_paths -to $macros -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    set worst_hold 1e9
    set failing 0
    foreach path $hold_paths {
        set worst_hold [expr {min($worst_hold, [$path slack])}]
        if {[$path slack] < 0} { incr failing }
    }
    note [format "SRAM input hold (%s): %d pins timed, %d failing, worst slack %.3f ns" $corner \
        [llength $hold_paths] $failing [sta::time_sta_ui $worst_hold]]
}
with_output_to_variable paths {report_checks -to $macros -corner fast -path_delay min}
note $paths
close $report
