# CLOCK GATE SPLIT
# A gate whose registers spread over a port row gets a copy for each group of them that fits within
# LDC_GATE_SPLIT_RADIUS (Manhattan, cell centres), and each gate or copy is placed at its group's
# centroid. Each copy takes the
# gate's clock, enable and test enable, so every register keeps the same gated clock. The placer
# already puts a gate at its registers' centroid; the spread of the registers, not the gate, set the
# distances of release 2.0 (runs/gates.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(LDC_GATE_SPLIT_RADIUS) * $dbu}]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc within {points centre radius} {
    lassign $centre cx cy
    set inside {}
    foreach point $points {
        if {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy) <= $radius} { lappend inside $point }
    }
    return $inside
}

set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && ![$inst isDoNotTouch]} { lappend gates $inst }
}

set split_gates 0
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue

    # Register and scan lockup clock pins on the gated net; a gate that drives another gate keeps that
    # load. A lockup left on the gate's net far from the group the gate serves would pull the gate there
    # when the tree is built.
    set points {}
    foreach iterm [$gated getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $gate || [[$iterm getMTerm] getName] ni {CLK GATE_N} || [$inst getMaster] eq $gate_master} continue
        lappend points [concat [list $iterm] [cell_centre $inst]]
    }
    if {[llength $points] < 2} continue

    # Groups from the outermost register inwards: each takes what lies within the radius of its seed,
    # then what lies within the radius of that group's centroid.
    set groups {}
    set rest $points
    while {[llength $rest] > 0} {
        lassign [centroid $rest] mx my
        set seed [lindex $rest 0]
        set far -1
        foreach point $rest {
            set distance [expr {abs([lindex $point 1] - $mx) + abs([lindex $point 2] - $my)}]
            if {$distance > $far} { set far $distance; set seed $point }
        }
        set group [within $rest [lrange $seed 1 2] $radius]
        set centre [centroid $group]
        set around [within $rest $centre $radius]
        if {[llength $around] > 0} { set group $around }
        set centre [centroid $group]
        lappend groups [list $centre $group]
        set taken {}
        foreach point $group { lappend taken [lindex $point 0] }
        set remaining {}
        foreach point $rest {
            if {[lindex $point 0] ni $taken} { lappend remaining $point }
        }
        set rest $remaining
    }
    # The gate serves the first group, and a copy each of the others. A gate with one group still moves
    # to its registers' centroid, since the placer may have left it by its enable driver.
    if {[llength $groups] > 1} { incr split_gates }
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set index 0
    foreach entry $groups {
        lassign $entry centre group
        lassign $centre cx cy
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
            set net [odb::dbNet_create $block "[$gated getName]_split$index"]
            [$cell findITerm CLK] connect $clock
            [$cell findITerm GATE] connect $enable
            [$cell findITerm SCE] connect $test_enable
            [$cell findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $cell setLocation [expr {$cx - [$gate_master getWidth] / 2}] [expr {$cy - [$gate_master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        incr index
    }
}
utl::info FLW 960 [format "Clock gates split: %d of %d gates, %d copies, radius %.0f um." \
    $split_gates [llength $gates] $copies [expr {$radius / $dbu}]]
