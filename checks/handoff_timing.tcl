set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)

# DESIGN
# The block is timed flat on the routed database with the corner's SPEF, the model as the only cell
# of a netlist with the block's ports. Each session loads one corner.
if {$view eq "block"} {
    source [file join [file dirname [info script]] .. flow handoff_corner.tcl]
    foreach library [corner_libraries $corner] { read_liberty $library }
    read_db $::env(FLOW_DB)
    read_spef $::env(HANDOFF_SPEF)
} elseif {$view eq "model"} {
    read_liberty $::env(HANDOFF_LIB)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design ldc_view
} else {
    error "HANDOFF_VIEW is $view, not block or model."
}
read_sdc $::env(HANDOFF_SDC)

# Uncertainty belongs to the top, so the arcs are compared without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# SAMPLE
# An evenly spread sample of each group, the same in both views because the port names are.
proc sample {pattern count} {
    set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $names]} { error "No port matches $pattern." }
    if {[llength $names] <= $count} { return $names }
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $names [expr {round($index * ([llength $names] - 1) / double($count - 1))}]]
    }
    return [lsort -unique $picked]
}

set groups {
    west_inputs clk_core input {rx* txhf*} 8
    east_outputs clk_core output {cmb*} 8
    register_inputs clk_reg input {reg_req reg_we reg_addr* reg_wdata*} 8
    register_outputs clk_reg output {reg_ack reg_rdata*} 6
    tap_inputs tck input {tms tdi} 2
    scan_enable tck input scan_en 1
    tap_outputs tck output {tdo tdo_en} 2
    chain_inputs clk_core input {scan_in*} 8
    chain_outputs clk_core output {scan_out*} 8
    core_reset clk_core reset rst_core_n 1
    register_reset clk_reg reset rst_reg_n 1
    tap_reset tck reset trst_n 1
}

# ARCS
# With the port's external delay at zero the report gives the arc itself: the setup and hold
# constraint of an input against the clock port's edge, the clock-to-output of an output.
proc path_times {args} {
    with_output_to_variable text [list report_checks {*}$args -digits 4 -format full]
    # A port that reaches registers of several clocks gives one path a path group: the worst slack
    # among them is the port's arc, since every clock of a mode has the same period and edges.
    set best {}
    foreach path [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
        set edges {}
        foreach {- time} [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $path] {
            lappend edges $time
        }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $path -> arrival]} continue
        if {![regexp -line {^\s*(-?[0-9.]+)\s+data required time} $path -> required]} {
            error "Report without a required time: $path"
        }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} { error "Report without a slack: $path" }
        if {[llength $edges] != 2} { error "Report without both clock edges: $path" }
        if {![llength $best] || $slack < [lindex $best 0]} { set best [list $slack {*}$edges $arrival $required] }
    }
    return [lrange $best 1 end]
}

# The reset assertion is bounded by a set_max_delay that ignores clock latency, so its arc is the part
# of the bound that the path takes up: the bound less the slack.
proc assertion_time {port} {
    with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay max -digits 4 -format full]
    if {[regexp {No paths found} $text]} { return {} }
    if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+max_delay$} $text -> bound]} {
        error "Reset path of $port without a max_delay bound: $text"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} { error "Report without a slack: $text" }
    return [expr {$bound - $slack}]
}

set out [open $::env(HANDOFF_ARCS) w]
puts $out "group\tport\tclock\tarc\tns"
foreach {group clock direction pattern count} $groups {
    foreach port [sample $pattern $count] {
        if {$direction eq "reset"} {
            set_input_delay 0 -clock $clock [get_ports $port]
            set time [assertion_time $port]
            puts $out [format "%s\t%s\t%s\tassertion\t%s" $group $port $clock \
                [expr {[llength $time] ? [format %.4f $time] : "none"}]]
        } elseif {$direction eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
            set setup [path_times -from [get_ports $port] -path_delay max]
            set hold [path_times -from [get_ports $port] -path_delay min]
            if {![llength $setup] || ![llength $hold]} {
                puts $out "$group\t$port\t$clock\tsetup\tnone"
                puts $out "$group\t$port\t$clock\thold\tnone"
                continue
            }
            lassign $setup launch capture arrival required
            puts $out [format "%s\t%s\t%s\tsetup\t%.4f" $group $port $clock \
                [expr {($arrival - $launch) - ($required - $capture)}]]
            lassign $hold launch capture arrival required
            puts $out [format "%s\t%s\t%s\thold\t%.4f" $group $port $clock \
                [expr {($required - $capture) - ($arrival - $launch)}]]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
            foreach {arc delay} {clock_to_output_max max clock_to_output_min min} {
                set times [path_times -to [get_ports $port] -path_delay $delay]
                if {![llength $times]} {
                    puts $out "$group\t$port\t$clock\t$arc\tnone"
                    continue
                }
                lassign $times launch capture arrival required
                puts $out [format "%s\t%s\t%s\t%s\t%.4f" $group $port $clock $arc [expr {$arrival - $launch}]]
            }
        }
    }
}
close $out

# CLOCK TREE
# The mean arrival of the rising-edge registers, midway between early and late with the derates of the
# SDC, is what the port budgets count from. The model's tree delays carry no derate, so the earliest and
# latest sink of the tree are read with the derates off.
if {$view eq "model"} { exit }

proc arrivals {clock pins} {
    set times {}
    foreach pin $pins {
        # A sink behind an inverted branch sees the rising clock edge as a fall, which the model keeps
        # in its negative-unate tree delays.
        with_output_to_variable text [list report_arrival -digits 5 $pin]
        set number {(-?[0-9]+\.[0-9]+)}
        if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
            set sense positive
        } elseif {[regexp "\\($clock \\^\\) r \\S+ f $number:$number" $text -> early late]} {
            set sense negative
        } else {
            error "No arrival of the rising $clock edge at [get_full_name $pin]: $text"
        }
        lappend times [list $early $late [get_full_name $pin] $sense]
    }
    return $times
}

set out [open $::env(HANDOFF_TREE) w]
puts $out "clock\tsense\tsinks\tregisters\tregister_mean\tearliest\tearliest_pin\tlatest\tlatest_pin"
foreach clock {clk_core clk_reg tck} {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} { lappend registers $pin }
    }
    set sum 0.0
    foreach time [arrivals $clock $registers] {
        lassign $time early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    dict set means $clock [list [llength $registers] [expr {$sum / [llength $registers]}]]
}
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach clock {clk_core clk_reg tck} {
    lassign [dict get $means $clock] count mean
    set times [arrivals $clock [all_registers -clock $clock -clock_pins]]
    foreach sense {positive negative} {
        set sinks [lsearch -all -inline -index 3 -exact $times $sense]
        if {![llength $sinks]} continue
        lassign [lindex [lsort -real -index 0 $sinks] 0] earliest - earliest_pin
        lassign [lindex [lsort -real -index 1 $sinks] end] - latest latest_pin
        set shown [expr {$sense eq "positive" ? [format "%d\t%.4f" $count $mean] : "-\t-"}]
        puts $out [format "%s\t%s\t%d\t%s\t%.4f\t%s\t%.4f\t%s" $clock $sense [llength $sinks] $shown \
            $earliest $earliest_pin $latest $latest_pin]
    }
}
close $out
