set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir [file dirname [info script]]

# CLOCK SLEW AT THE TYPICAL CORNER
# The sign-off holds the slew at every register's clock pin to 150 ps at the typical corner. A metal-only
# patch that hangs spare flops on existing leaves adds wire to them, so its layout is judged the same
# way: one corner in the session, every clock path pin under the limit.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints ldc_func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
set_max_transition 0.150 -clock_path [all_clocks]

with_output_to_variable violators { report_check_types -max_slew -violators }
set count [regexp -all {VIOLATED} $violators]
set report [open $::env(FLOW_REPORT) w]
puts $report "clock path pins over 150 ps at the typical corner: $count"
puts $report $violators
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > 0.120} { puts $report [format "%-60s %.1f ps" [get_full_name $pin] [expr {$slew * 1000}]] }
}
close $report
puts "clock path pins over 150 ps at the typical corner: $count"
if {$count > 0} { utl::error FLW 990 "$count clock path pins are over 150 ps at the typical corner." }
