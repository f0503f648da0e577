set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set supply 1.2

# DESIGN
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(LDC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# LOAD
# No workload dump exists before the netlist is final, so every data net toggles in a fifth of the
# cycles, and every macro is enabled in every cycle as under MBIST on all twelve.
set_power_activity -global -activity 0.2 -duty 0.5
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
foreach pattern {*_MEN *_BIST_MEN *_REN *_BIST_REN} {
    set pins [get_pins -quiet -of_objects $macros -filter "name =~ $pattern"]
    if {[llength $pins]} { set_power_activity -pins $pins -activity 0.0 -duty 1.0 }
}
with_output_to_variable power_text {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_watts

# FEED POINTS
# The eight TopMetal1 stubs are the supply pins of the block; the drop is computed with those alone as sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_REPORT) w]
puts $report "Static IR estimate after placement: typical corner, [format %.1f [expr {$total_watts * 1e3}]] mW"
puts $report "(data activity 0.2, all macros enabled every cycle), fed only at the TopMetal1 stubs."
set worst 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [file rootname $::env(FLOW_REPORT)].$net.vsrc
    set file [open $sources w]
    set count 0
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box dx] / double($dbu)}] $volts]
            incr count
        }
    }
    close $file
    if {$count != 4} { utl::error FLW 940 "$net has $count feed points, not 4." }
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text {analyze_power_grid -net $net -vsrc $sources \
        -voltage_file [file rootname $::env(FLOW_REPORT)].$net.voltage.csv}
    puts $text
    if {![regexp {Worstcase IR drop:\s+(\S+)\s*V} $text -> drop]} {
        utl::error FLW 941 "No IR drop found in the report for $net."
    }
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts $report [format "%s: worst drop %.2f mV (%.2f%% of %.2f V) from %d feed points" $net [expr {$drop * 1e3}] $percent $supply $count]
}
puts $report [format "Limit 1.6%% per rail at the load itself: %s" [expr {$worst <= 1.6 ? "met" : "missed"}]]
close $report
