set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MACRO BRANCH
# The macro clock pins hang from a branch of their own that leaves the root at the port: one buffer
# near the port, one per macro row and one per macro beside its clock pins. The branch reaches the
# macros about 1.0 ns before the mean flop arrival at the slow corner (specification, Timing budgets), which the
# read paths gain and the SRAM input hold no longer needs.
set root_name [lindex $::macro_clock_pins 0 2]
set root_net [$block findNet $root_name]
set tree_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

proc ::branch_buffer {block master name x y input_net} {
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clk]
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm $root_name] getBPins] 0] getBBox]
set branch_root [::branch_buffer $block sg13g2_buf_16 macro_clock_root \
    [expr {[$core xMin] / double($dbu) + 10}] [expr {[$port_box yMin] / double($dbu)}] $root_net]

set rows {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    if {$net_name ne $root_name} { utl::error FLW 962 "Macro clock pin $inst_name/$pin was on $net_name, not $root_name." }
    if {![regexp {u_port\W*(\d+)\W} $inst_name -> port]} { utl::error FLW 963 "Macro $inst_name names no port." }
    dict lappend rows $port $inst_name $pin
}
dict for {port pins} $rows {
    set macro_places {}
    set macro_pins {}
    foreach {inst_name pin} $pins { dict lappend macro_pins $inst_name $pin }
    dict for {inst_name names} $macro_pins {
        set inst [$block findInst $inst_name]
        set box [$inst getBBox]
        set x 0.0
        set y 0.0
        foreach pin $names {
            lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / double($dbu) / [llength $names]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $names]}]
        }
        # The buffer stands in the channel just outside the keep-out, on the macro's pin edge.
        if {abs($y * $dbu - [$box yMin]) < abs($y * $dbu - [$box yMax])} {
            set y [expr {[$box yMin] / double($dbu) - 10}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + 10}]
        }
        dict set macro_places $inst_name [list $x $y]
    }
    set row_x [expr {[tcl::mathop::+ {*}[lmap {name place} $macro_places {lindex $place 0}]] / [dict size $macro_places]}]
    set row_y [expr {[tcl::mathop::+ {*}[lmap {name place} $macro_places {lindex $place 1}]] / [dict size $macro_places]}]
    set row_net [::branch_buffer $block sg13g2_buf_16 macro_clock_row$port $row_x $row_y $branch_root]
    set index 0
    dict for {inst_name place} $macro_places {
        set macro_net [::branch_buffer $block sg13g2_buf_8 macro_clock_${port}_$index {*}$place $row_net]
        foreach pin [dict get $macro_pins $inst_name] { [[$block findInst $inst_name] findITerm $pin] connect $macro_net }
        incr index
    }
}

# CONSTRAINTS
# Port budgets count from the mean flop arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LDC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::macro_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error FLW 964 "No clock arrival found at $pin."
    }
    return [list $early $late]
}

proc ::macro_advance {corner} {
    set mean [mean_clock_arrival clk_core $corner]
    set advances {}
    foreach entry $::macro_clock_pins {
        lassign $entry inst_name pin
        lassign [::macro_arrival [get_pins "$inst_name/$pin"] $corner] early late
        dict set advances "$inst_name/$pin" [list [expr {$mean - ($early + $late) / 2}] [expr {$mean - $late}]]
    }
    return $advances
}

# ADVANCE
# Delay cells go ahead of the flop tree where the branch is early by too little, and ahead of the
# branch where it is early by too much, both beside the port. Each round takes the largest cell that
# fits the gap (slow delays about 0.5, 0.3, 0.2 and 0.1 ns).
proc ::delay_cell {gap} {
    foreach {cell delay} {sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd1_1 0.2} {
        if {$gap > $delay} { return $cell }
    }
    return sg13g2_buf_2
}
set target 1.0
for {set round 0} {$round < 12} {incr round} {
    set advances [lmap {pin values} [::macro_advance slow] {lindex $values 0}]
    set least [tcl::mathfunc::min {*}$advances]
    set most [tcl::mathfunc::max {*}$advances]
    utl::info FLW 965 [format "Macro clock advance at the slow corner: %.3f to %.3f ns." $least $most]
    if {$least < $target - 0.1} {
        insert_buffer -buffer_cell [::delay_cell [expr {$target - $least}]] -load_pins [get_pins $tree_loads] \
            -buffer_name clk_core_tree_delay -net_name clk_core_tree_delay
    } elseif {$most > $target + 0.15} {
        insert_buffer -buffer_cell [::delay_cell [expr {$most - $target}]] -load_pins [get_pins macro_clock_root/A] \
            -buffer_name macro_clock_delay -net_name macro_clock_delay
    } else {
        break
    }
    estimate_parasitics -placement
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open [file join $::env(REPORTS_DIR) macro_clock_advance.txt] w]
puts $report "pin corner advance_ns advance_after_ocv_ns"
foreach corner {slow fast} {
    dict for {pin values} [::macro_advance $corner] {
        puts $report [format "%s %s %.3f %.3f" $pin $corner {*}$values]
    }
}
close $report
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
