# STRAY FLOPS
# A flop that global placement leaves farther than LDC_SCAN_STRAY from every other flop cannot join a
# chain within the 200 um hop limit, so it moves beside its nearest flop before the chains are ordered.
# On LDC16's second placement one such flop stood alone in the bank1-to-map gap of rows 1 and 2, 223 um
# from the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stray [expr {int($::env(LDC_SCAN_STRAY) * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    # Scan flops alone: a clock gate copy placed on a lone flop must not count as its neighbour.
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buckets of the stray distance, so that a flop with a neighbour within it finds one in the 3 x 3
# buckets round its own.
set buckets [dict create]
foreach flop $flops {
    lassign $flop inst x y
    dict lappend buckets [list [expr {$x / $stray}] [expr {$y / $stray}]] $flop
}

set moved 0
foreach flop $flops {
    lassign $flop inst x y
    set bx [expr {$x / $stray}]
    set by [expr {$y / $stray}]
    set alone 1
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {!$alone || ![dict exists $buckets $key]} continue
            foreach other [dict get $buckets $key] {
                if {[lindex $other 0] eq $inst} continue
                if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= $stray} { set alone 0; break }
            }
        }
    }
    if {!$alone} continue

    set nearest {}
    set best -1
    foreach other $flops {
        if {[lindex $other 0] eq $inst} continue
        set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance; set nearest $other }
    }
    lassign $nearest near_inst near_x near_y
    lassign [$near_inst getLocation] lx ly
    $inst setLocation $lx [expr {$ly + [[$inst getMaster] getHeight]}]
    utl::info FLW 961 [format "Stray flop %s moved %.0f um to %s." [$inst getName] [expr {$best / double($dbu)}] \
        [$near_inst getName]]
    incr moved
}
utl::info FLW 962 [format "Stray flops beyond %.0f um of any other: %d moved." [expr {$stray / double($dbu)}] $moved]
