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
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)
if {[info exists ::env(FLOW_EXCEPTIONS)] && $::env(FLOW_EXCEPTIONS)} {
    source [file join [file dirname [info script]] scan_exceptions.tcl]
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(FLOW_PARASITICS)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::env(FLOW_PARASITICS) $corner.spef]
    }
    set wires "extracted, max RC at slow and min RC at fast"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

set report [open $::env(FLOW_REPORT) w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

# TIMING
note "[file tail $::env(FLOW_DB)], [file tail $::env(LDC_SDC)], $wires, propagated clocks"
foreach corner {slow fast} {
    note [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    incr count
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
note [format "cells: %d instances without fill and macros, %.0f um2; hold buffers %.0f um2 (%.2f%% of cell area)" \
    $count $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]
note "instances with fill and macros: [llength [$block getInsts]]"

# CLOCKS
foreach corner {slow fast} {
    foreach clock {clk_core clk_reg tck} {
        set sinks [all_registers -clock $clock -clock_pins]
        set times {}
        foreach pin $sinks {
            if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            if {[regexp "\\($clock \\^\\) r (-?\[0-9\]+\\.\[0-9\]+):(-?\[0-9\]+\\.\[0-9\]+)" $text -> early late]} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $corner $clock $mean
        note [format "%s %s: %d register clock pins, insertion mean %.3f ns, from %.3f to %.3f ns (spread %.3f ns)" \
            $corner $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

# MACRO CLOCK ADVANCE
# The advance is the mean flop arrival less the late arrival at the macro clock pin, derates included.
proc macro_advance {iterm corner} {
    global means
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
        error "No clock arrival found at [get_full_name $pin]."
    }
    return [expr {[dict get $means $corner clk_core] - $late}]
}

foreach corner {slow fast} {
    set advances {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]]} { lappend advances [macro_advance $iterm $corner] }
        }
    }
    if {[llength $advances] != 40} { error "Found [llength $advances] macro clock pins, not 40." }
    note [format "%s macro clock advance after OCV: 40 pins, from %.3f to %.3f ns" $corner \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

with_output_to_variable text {report_clock_skew}
note $text
close $report
