# Scan enable paths of the capture mode at one corner (SCAN_EN_CORNER, slow or fast), in a session of
# its own, on the routed database (FLOW_DB) with that corner's SPEF (SCAN_EN_SPEF). The capture SDC
# leaves scan_en free, so the pin is launched by the scan clock with its input budget and each scan
# flop's enable (SCE of the sg13g2_sdf* flops) and each clock gate's test enable (SCE of
# sg13g2_slgcp_1, fed by scan_en AND test_mode) is captured by the capture edge; spare flops aside. The report gives the
# number of enables of each kind that a path from scan_en reaches, the worst slack over them, and the
# worst path in full. It fails when an enable is reached by no path or a slack is negative.
source [file join [file dirname [info script]] .. flow handoff_corner.tcl]

set corner $::env(SCAN_EN_CORNER)
if {$corner ni {slow fast}} { error "SCAN_EN_CORNER is $corner, not slow or fast." }
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

foreach library [corner_libraries $corner] { read_liberty $library }
read_db $::env(FLOW_DB)
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)

set report [open $::env(SCAN_EN_REPORT) w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

# ENABLE PINS
# The spare flops (spare_*) are off the chains with their enables tied low, and are counted apart.
set enables [dict create flop {} gate {}]
set spares 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} {
        if {[string match sg13g2_sdf* $master]} { incr spares }
        continue
    }
    if {[string match sg13g2_sdf* $master]} {
        set kind flop
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set kind gate
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SCE"} { dict lappend enables $kind $pin }
    }
}

note "scan_en paths, capture mode: [file tail $::env(FLOW_DB)], [file tail $::env(SCAN_EN_SDC)], $corner corner ($check)"
note "spare scan flops left out: $spares"
set failed 0
foreach {kind label} {flop "scan flop enables (SCE)" gate "clock gate test enables (SCE)"} {
    set pins [dict get $enables $kind]
    if {![llength $pins]} {
        note "FAIL $label: none found"
        set failed 1
        continue
    }
    # One path per reached endpoint, each its worst.
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
        -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1]
    set reached 0
    set worst ""
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] ne "SCE"} continue
        incr reached
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne ""} { set worst [format %.3f $worst] }
    note [format "%s: %d of %d reached from scan_en, worst %s slack %s ns" $label $reached [llength $pins] $check \
        [expr {$worst eq "" ? "none" : $worst}]]
    if {$reached != [llength $pins]} {
        note "FAIL $label: [expr {[llength $pins] - $reached}] not reached by a timed path from scan_en"
        set failed 1
    }
    if {$worst ne "" && $worst < 0} {
        note "FAIL $label: negative $check slack"
        set failed 1
    }
    with_output_to_variable path {report_checks -from [get_ports scan_en] -to $pins -path_delay $side \
        -format full_clock_expanded -fields {fanout slew cap} -digits 3}
    note $path
}
close $report
if {$failed} { error "scan_en paths: FAIL" }
puts "scan_en paths: PASS"
