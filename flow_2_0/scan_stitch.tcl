set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_dir [file join $::env(WORK_HOME) scan]
file mkdir $scan_dir
set chain_count 8

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc ::scan_clock_port {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input NULL
        foreach pin {A CLK GATE} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc ::scan_q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Whether a net comes from a tie cell, through buffers.
proc ::scan_tied {net} {
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {![string match sg13g2_buf_* $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# CHAIN ENDS
# A chain's last flop drives its scan output in functional operation too, so it must be one whose value
# reset alone defines. Unknowns come from the macros' read data and from flops without a reset (their
# RESET_B on a tie cell); every flop they reach through logic, clocks or data is no chain end. The scan
# inputs and the two case-analysis buffers stop the search, because scan_en, test_mode and the MBIST
# enable are low in functional operation once reset has cleared the test registers.
set unknown_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set sources {}
    if {[string match RM_IHPSG13_* $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend sources $iterm }
        }
    } elseif {[string match sg13g2_sdfrbpq_* $master]} {
        if {[::scan_tied [[$inst findITerm RESET_B] getNet]]} { lappend sources [$inst findITerm Q] }
    }
    foreach iterm $sources {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set unknown_nets [$net getName] $net }
    }
}
set pending [dict values $unknown_nets]
set unknown_flops {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} continue
        if {[$inst getName] in {u_test.u_test_mode_buf u_mbist.u_active_buf}} continue
        if {[string match sg13g2_sdfrbpq_* $master]} {
            if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
            dict set unknown_flops [$inst getName] 1
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set next [$output getNet]
            if {$next eq "NULL" || [dict exists $unknown_nets [$next getName]]} continue
            dict set unknown_nets [$next getName] $next
            lappend pending $next
        }
    }
}
utl::info FLW 955 "Scan: [dict size $unknown_flops] flops can hold an unknown value after reset and end no chain."

# Global placement leaves some flops over the macros, and legalization moves them by over 100 um, so
# the order is taken from legal places.
detailed_placement

# The scan pins are on the south edge, and few flops are placed in the band below macro row 3. Pairs of
# clk_core flops that may end a chain move there, one 120 um and one 245 um above the die edge at a shared
# x, so that the trunks to and from the pins step past row 3 in hops of about 130 um. A bank is too wide
# to step round, so the pairs stand in the west column, in the gap between the banks of row 3 and in the
# map column. The columns get half again as many pairs as there are chains and the gap half as many,
# because the order decides only later which way each trunk takes, and it puts the spare pairs next to
# the used ones.
set die_bottom [[$block getDieArea] yMin]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] dy] < 150 * $dbu} continue
    lappend banks [$inst getBBox]
}
set bank_west [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set bank_east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set lowest [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_banks [lsort -integer -index 0 [lmap box $banks {
    if {[$box yMin] != $lowest} continue
    list [$box xMin] [$box xMax]
}]]
if {[llength $row_banks] != 2} { utl::error FLW 958 "Scan: row 3 has [llength $row_banks] banks, not 2." }
set gap_west [lindex $row_banks 0 1]
set gap_east [lindex $row_banks 1 0]
set gap_centre [expr {($gap_west + $gap_east) / 2}]
set stone_flops {}
set stone_places {}
set west_flops {}
set gap_flops {}
set east_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    if {[dict exists $unknown_flops [$inst getName]] || [regexp {(sync|rst)_stage1} [$inst getName]]} continue
    if {[::scan_clock_port [[$inst findITerm CLK] getNet]] ne "clk_core"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $bank_west - 10 * $dbu} { lappend west_flops [list [$box yMin] $inst] }
    if {[$box xMin] > $bank_east + 10 * $dbu} { lappend east_flops [list [$box yMin] $inst] }
    if {abs(([$box xMin] + [$box xMax]) / 2 - $gap_centre) < 150 * $dbu && [$box yMin] > $lowest} {
        lappend gap_flops [list [$box yMin] $inst]
    }
}
foreach side {west_flops gap_flops east_flops} {
    set pair_count [expr {$side eq "gap_flops" ? $chain_count / 2 : $chain_count + $chain_count / 2}]
    set stones [lrange [lsort -integer -index 0 [set $side]] 0 [expr {2 * $pair_count - 1}]]
    if {[llength $stones] < 2 * $pair_count} { utl::error FLW 957 "Scan: only [llength $stones] flops can step past row 3 on the [lindex [split $side _] 0] side." }
    set stones [lsort -integer -index 0 [lmap entry $stones { list [lindex [[lindex $entry 1] getLocation] 0] [lindex $entry 1] }]]
    set column 0
    foreach {low high} $stones {
        set x [expr {([lindex $low 0] + [lindex $high 0]) / 2}]
        # The gap is narrower than the pairs' spread, so its pairs stand in columns 16 um apart.
        if {$side eq "gap_flops"} {
            set x [expr {round($gap_centre + ($column - ($pair_count - 1) / 2.0) * 16.0 * $dbu)}]
            incr column
        }
        foreach entry [list $low $high] height {120.0 245.0} {
            set inst [lindex $entry 1]
            set y [expr {$die_bottom + round($height * $dbu) - [[$inst getMaster] getHeight] / 2}]
            set moved [expr {([lindex [$inst getLocation] 1] - $y) / double($dbu)}]
            set origin [$inst getBBox]
            lappend stone_places [format "stone %s %.3f %.3f" [$inst getName] \
                [expr {([$origin xMin] + [$origin xMax]) / 2.0 / $dbu}] [expr {([$origin yMin] + [$origin yMax]) / 2.0 / $dbu}]]
            $inst setLocation $x $y
            dict set stone_flops [$inst getName] 1
            utl::info FLW 956 [format "Scan: chain end %s moved %.1f um south." [$inst getName] $moved]
        }
    }
}

# BRIDGES
# The north band is too low to hold flops all along it, so the walk between channel A and the flops
# there would cross the banks of row 0 in hops of about 250 um. Flops nearest to two columns in each
# gap of row 0, a third and two thirds of the way up the row, move into the gap, so that the walk
# steps through it in hops of about 90 um.
set top_row [tcl::mathfunc::max {*}[lmap box $banks {$box yMin}]]
set top_banks [lsort -integer -index 0 [lmap box $banks {
    if {[$box yMin] != $top_row} continue
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set top_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] > [lindex $top_banks 0 3] || [[$inst getBBox] yMax] < $top_row} continue
    lappend top_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set top_macros [lsort -integer -index 0 $top_macros]
set bridge_count 0
foreach west [lrange $top_macros 0 end-1] east [lrange $top_macros 1 end] {
    set gap_x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    set row_height [expr {[lindex $top_banks 0 3] - $top_row}]
    foreach fraction {0.333 0.667} {
        foreach offset {-12 12} {
            set x [expr {round($gap_x + $offset * $dbu)}]
            set y [expr {round($top_row + $fraction * $row_height)}]
            set best ""
            foreach inst [$block getInsts] {
                if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
                if {[dict exists $stone_flops [$inst getName]] || [regexp {(sync|rst)_stage} [$inst getName]]} continue
                if {[::scan_clock_port [[$inst findITerm CLK] getNet]] ne "clk_core"} continue
                lassign [$inst getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
            }
            set inst [lindex $best 1]
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            dict set stone_flops [$inst getName] 0
            incr bridge_count
            utl::info FLW 959 [format "Scan: %s moved %.1f um into a gap of the top row." [$inst getName] [expr {[lindex $best 0] / double($dbu)}]]
        }
    }
}

# FLOPS
set flops_file [file join $scan_dir flops.txt]
set handle [open $flops_file w]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set port [::scan_clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { utl::error FLW 950 "Scan flop [$inst getName] has no clock port behind its clock pin." }
    set box [$inst getBBox]
    set role [expr {[dict exists $unknown_flops [$inst getName]] ? "inner" : "end"}]
    if {[dict exists $stone_flops [$inst getName]] && [dict get $stone_flops [$inst getName]]} { set role stone }
    puts $handle [format "flop %s %.3f %.3f %s %s" [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $port $role]
    dict set ::scan_domain [$inst getName] $port
    incr flop_count
}
close $handle

# ORDER
set die [$block getDieArea]
set order_file [file join $scan_dir order.txt]
set stones_file [file join $scan_dir stones.txt]
set handle [open $stones_file w]
puts $handle [join $stone_places \n]
close $handle
# Tiles of 36 um: with the default 30 um, release 2.0's first placement left one walk that returned
# 384 um along the channel from port 2's bank 0 collar to its front end; trials at 25, 30 and 36 um on
# those flop positions kept every hop under 200 um only at 36 um (169 um at most). A derivative sets its
# own (LDC_SCAN_TILE).
set scan_tile [expr {[info exists ::env(LDC_SCAN_TILE)] ? $::env(LDC_SCAN_TILE) : 36}]
set log [exec python3 [file join [file dirname [info script]] .. flow scan_order.py] --flops $flops_file --tile $scan_tile \
    --chains $chain_count --die-bottom [expr {[$die yMin] / double($dbu)}] --stones $stones_file \
    --out $order_file 2>@1]
puts $log

# Stones that no trunk took go back to their placed positions.
set handle [open $order_file]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "restore"} continue
    set inst [$block findInst [lindex $words 1]]
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $words 2] * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $words 3] * $dbu - [$master getHeight] / 2.0)}]
}
close $handle

# STITCH
# Each flop's scan input takes the previous flop's output. Where the clock port changes, a lockup
# latch on the launching flop's clock holds the bit through the high phase, so a capturing clock that
# arrives later still sees the old value.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set summary [open [file join $scan_dir chains.txt] w]
puts $summary "chain scan_in scan_out flops lockups order"
set handle [open $order_file]
set pin_places {}
while {[gets $handle line] >= 0} {
    # Names keep their escapes, so the line is split on spaces rather than read as a Tcl list.
    set names [lassign [regexp -all -inline {\S+} $line] keyword chain in_x out_x]
    if {$keyword eq "restore"} continue
    if {$keyword ne "chain"} { utl::error FLW 951 "Unparsed line in the scan order: $line" }
    set elements [list "scan_in\[$chain\]"]
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
    }
    set previous NULL
    set lockups 0
    foreach name $names {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} { utl::error FLW 952 "Scan order names $name, which is not in the design." }
        if {$previous ne "NULL" && [dict get $::scan_domain [$previous getName]] ne [dict get $::scan_domain $name]} {
            set latch_name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            set tie [odb::dbInst_create $block $tie_master ${latch_name}_tie]
            set high [odb::dbNet_create $block ${latch_name}_high]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous getLocation] x1 y1
            lassign [$flop getLocation] x2 y2
            foreach cell [list $latch $tie] {
                $cell setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
                $cell setPlacementStatus PLACED
            }
            lappend elements $latch_name
            set previous_net $latch_net
            incr lockups
        }
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous_net
        lappend elements $name
        set previous $flop
        set previous_net [::scan_q_net $block $flop]
    }

    # The scan output leaves its tie cell for the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $old_net
    }
    $port connect $previous_net
    lappend elements "scan_out\[$chain\]"

    set order_name [file join $scan_dir chain$chain.order]
    set order [open $order_name w]
    puts $order [join $elements "\n"]
    close $order
    puts $summary "$chain scan_in\[$chain\] scan_out\[$chain\] [llength $names] $lockups [file tail $order_name]"
    utl::info FLW 953 "Scan chain $chain: [llength $names] flops, $lockups lockup latches."
    lappend pin_places [list "scan_in\[$chain\]" $in_x] [list "scan_out\[$chain\]" $out_x]
}
close $handle
close $summary

# PINS
# Each scan pin moves onto the south edge below its end of the chain, at least 2 um from any other pin there.
set bottom [$die yMin]
set taken {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == $bottom} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
    }
}
foreach place $pin_places {
    lassign $place name x
    set clear 0
    while {!$clear} {
        set clear 1
        foreach other $taken {
            if {abs($other - $x) < 2.0} { set x [expr {$x + 2.0}]; set clear 0 }
        }
    }
    lappend taken $x
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
}
# SUPPLIES
# The lockup latches and their tie cells are new, so they join the supply nets here.
global_connect

utl::info FLW 954 "Scan: $flop_count flops in $chain_count chains, description in $scan_dir."
