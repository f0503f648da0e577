# MBIST enable paths of the mbist mode at one corner (MBIST_EN_CORNER, slow or fast), in a session of its
# own, on the routed database (FLOW_DB) with that corner's SPEF (MBIST_EN_SPEF). The mbist SDC leaves the
# enable buffer u_mbist.u_active_buf free, so every path through its output is a clk_core path at
# 8.138 ns. The report counts the endpoints reached through the buffer, those among them that are macro
# pins (MEN, BIST_MEN, BIST_EN), and gives the worst slack and the worst path in full. It fails when no
# path or no macro pin is reached, or a slack is negative.
source [file join [file dirname [info script]] .. flow handoff_corner.tcl]

set corner $::env(MBIST_EN_CORNER)
if {$corner ni {slow fast}} { error "MBIST_EN_CORNER is $corner, not slow or fast." }
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

foreach library [corner_libraries $corner] { read_liberty $library }
read_db $::env(FLOW_DB)
read_spef $::env(MBIST_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MBIST_EN_SDC)

set report [open $::env(MBIST_EN_REPORT) w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

note "MBIST enable paths, mbist mode: [file tail $::env(FLOW_DB)], [file tail $::env(MBIST_EN_SDC)], $corner corner ($check)"
set through [get_pins u_mbist.u_active_buf/X]
if {![llength $through]} { error "no pin u_mbist.u_active_buf/X in the layout" }

# One path per reached endpoint, each its worst.
set paths [find_timing_paths -through $through -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
set reached 0
set macro_pins 0
set worst ""
set worst_macro ""
foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    incr reached
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
        incr macro_pins
        if {$worst_macro eq "" || $slack < $worst_macro} { set worst_macro $slack }
    }
}
set failed 0
note [format "endpoints reached through u_mbist.u_active_buf/X: %d, worst %s slack %s ns" $reached $check \
    [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
note [format "macro pins among them: %d, worst %s slack %s ns" $macro_pins $check \
    [expr {$worst_macro eq "" ? "none" : [format %.3f $worst_macro]}]]
if {!$reached || !$macro_pins} {
    note "FAIL no timed path through the MBIST enable reaches [expr {$reached ? {a macro pin} : {an endpoint}}]"
    set failed 1
}
if {$worst ne "" && $worst < 0} {
    note "FAIL negative $check slack through the MBIST enable"
    set failed 1
}
if {$reached} {
    with_output_to_variable path {report_checks -through $through -path_delay $side \
        -format full_clock_expanded -fields {fanout slew cap} -digits 3}
    note $path
}
close $report
if {$failed} { error "MBIST enable paths: FAIL" }
puts "MBIST enable paths: PASS"
