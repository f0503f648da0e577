set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MACRO BRANCH
# The macro clock pins hang from a branch of their own that leaves the root at the port: one buffer
# near the port, repeaters, one per macro row and one per macro beside its clock pins. The branch reaches the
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

# Repeaters split an L-shaped path, the axes taken in the given order, into equal stages. Long wires
# do not speed up at the fast corner as cells do, and the flop tree is nearly all cells, so the branch
# keeps its wires short to hold its advance at both corners. Every path of a level gets the same
# number of stages, so the macros stay level with each other.
proc ::path_length {from to} {
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

proc ::branch_path {block name from to input_net axes stages} {
    lassign $from x y
    set step [expr {[::path_length $from $to] / $stages}]
    set net $input_net
    for {set stage 1} {$stage < $stages} {incr stage} {
        lassign $from x y
        set left [expr {$step * $stage}]
        foreach axis $axes {
            set index [expr {$axis eq "x" ? 0 : 1}]
            set span [expr {[lindex $to $index] - [lindex $from $index]}]
            set move [expr {min(abs($span), $left)}]
            set $axis [expr {[set $axis] + ($span < 0 ? -$move : $move)}]
            set left [expr {$left - $move}]
        }
        set net [::branch_buffer $block sg13g2_buf_8 ${name}_$stage $x $y $net]
    }
    return $net
}

set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm $root_name] getBPins] 0] getBBox]
set root_place [list [expr {[$core xMin] / double($dbu) + 10}] [expr {[$port_box yMin] / double($dbu)}]]
set branch_root [::branch_buffer $block sg13g2_buf_16 macro_clock_root {*}$root_place $root_net]

set rows {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    if {$net_name ne $root_name} { utl::error FLW 962 "Macro clock pin $inst_name/$pin was on $net_name, not $root_name." }
    if {![regexp {u_port\W*(\d+)\W} $inst_name -> port]} { utl::error FLW 963 "Macro $inst_name names no port." }
    dict lappend rows $port $inst_name $pin
}
set row_places {}
set macro_places {}
set macro_pins {}
dict for {port pins} $rows {
    set row_pins {}
    foreach {inst_name pin} $pins { dict lappend row_pins $inst_name $pin }
    set macro_pins [dict merge $macro_pins $row_pins]
    set places {}
    dict for {inst_name names} $row_pins {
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
        dict set places $inst_name [list $x $y]
    }
    dict set macro_places $port $places
    set row_x [expr {[tcl::mathop::+ {*}[lmap {name place} $places {lindex $place 0}]] / [dict size $places]}]
    set row_y [expr {[tcl::mathop::+ {*}[lmap {name place} $places {lindex $place 1}]] / [dict size $places]}]
    dict set row_places $port [list $row_x $row_y]
}

# STAGES
# The root climbs the west column and runs along the row's channel, both free of macros.
set stage_length 200.0
set row_stages 1
set macro_stages 1
dict for {port row_place} $row_places {
    set row_stages [expr {max($row_stages, int(ceil([::path_length $root_place $row_place] / $stage_length)))}]
    dict for {inst_name place} [dict get $macro_places $port] {
        set macro_stages [expr {max($macro_stages, int(ceil([::path_length $row_place $place] / $stage_length)))}]
    }
}
utl::info FLW 966 "Macro branch: $row_stages stages to each row and $macro_stages to each macro."
dict for {port row_place} $row_places {
    set row_input [::branch_path $block macro_clock_path$port $root_place $row_place $branch_root {y x} $row_stages]
    set row_net [::branch_buffer $block sg13g2_buf_16 macro_clock_row$port {*}$row_place $row_input]
    set index 0
    dict for {inst_name place} [dict get $macro_places $port] {
        set macro_input [::branch_path $block macro_clock_path${port}_$index $row_place $place $row_net {x y} $macro_stages]
        set macro_net [::branch_buffer $block sg13g2_buf_8 macro_clock_${port}_$index {*}$place $macro_input]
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
# Once routed and extracted with the technology LEF's cut resistances, the branch's advance over the
# flop tree read 0.1 to 0.16 ns more than on this estimate (route-20), so the estimate aims at 1.0 ns
# to leave about 1.1 ns.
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

# Later repairs would size or drop these cells, so they are kept as built.
set_dont_touch [get_cells {macro_clock_* clk_core_tree_delay*}]

# SCAN CLOCK BALANCE
# The tester drives all three clock ports from one source in shift and capture, so the clk_reg and tck trees
# get delay cells at their roots until their mean insertion at the slow corner matches clk_core's. Hold
# between the domains then needs few buffers. The functional modes are asynchronous between these clocks
# and count their port budgets from the mean arrival, so they lose nothing. Left 0.4 to 0.5 ns early on
# this estimate, the delayed roots came out 0.62 to 0.69 ns early once routed and extracted (route-20),
# so the estimate aims 0.25 ns late.
set routed_lag -0.25
foreach clock {clk_reg tck} {
    for {set round 0} {$round < 12} {incr round} {
        set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow] - $routed_lag}]
        utl::info FLW 967 [format "Clock %s: mean insertion %.3f ns short of its aim at the slow corner." $clock $gap]
        if {$gap < 0.1} break
        set loads {}
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        insert_buffer -buffer_cell [::delay_cell $gap] -load_pins [get_pins $loads] \
            -buffer_name ${clock}_balance_$round -net_name ${clock}_balance_$round
        estimate_parasitics -placement
    }
}
set_dont_touch [get_cells {clk_reg_balance_* tck_balance_*}]

# REPAIR
# Cells stay where they are, so the scan order made after global placement keeps its short hops.
repair_timing_helper -skip_cell_moves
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
