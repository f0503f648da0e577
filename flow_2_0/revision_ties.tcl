# CLUSTERS
# Every revision bit is a tie-high, a buffer and a tie-low, abutted in one row. The buffer's output
# drives the logic and is routed as usual. Each pin gets a Via1 and a Metal2 stub up to the Metal3 track
# at 2.52 um (cell coordinates for orientation R0, um). The buffer's stub carries a Via2 and a Metal3 bar
# over both tie stubs, and one more Via2 joins the bar to the chosen tie's stub. The stubs and the bar
# hold every pad of that via, so the metal is the same for either value and a revision change alters
# the Via2 mask alone. Every shape lies on the track grid (0.48 um across, 0.42 um up) when the row does.
namespace eval ::revision {
    # Via1 of each pin, its centre, and the ends of the Metal2 stub
    variable stubs {
        high   {Via1_YY 1.44 2.52 2.14 2.90}
        buffer {Via1_XY 0.48 2.10 1.90 2.70}
        low    {Via1_YY 1.44 0.84 0.64 2.70}
    }
    variable track 2.52
    variable bar {1.24 1.64}
    variable program_via Via2_YX
}

# A point of a cell's own coordinates in the die, for the orientations of the rows.
proc ::revision::point {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] origin_x origin_y
    set x [expr {$origin_x + round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    switch [$inst getOrient] {
        R0 { return [list $x [expr {$origin_y + $y}]] }
        MX { return [list $x [expr {$origin_y + [[$inst getMaster] getHeight] - $y}]] }
        default { utl::error FLW 1205 "Revision cell [$inst getName] is in orientation [$inst getOrient]." }
    }
}

# A stub is one via of its own, the Via1 with its Metal1 pad and the Metal2 up to the track, because
# the placement check takes a Metal2 wire of a special net over a cell for a blocked pin layer.
proc ::revision::stub_via {role orient} {
    variable stubs
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set via [$block findVia revision_${role}_$orient]
    if {$via ne "NULL"} { return $via }
    lassign [dict get $stubs $role] tech_via x y bottom top
    set via [odb::dbVia_create $block revision_${role}_$orient]
    foreach box [[$tech findVia $tech_via] getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal2"} continue
        odb::dbBox_create $via [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set half [expr {round(0.105 * $dbu)}]
    set low [expr {round(($bottom - $y) * $dbu)}]
    set high [expr {round(($top - $y) * $dbu)}]
    if {$orient eq "MX"} { lassign [list [expr {-$high}] [expr {-$low}]] low high }
    odb::dbBox_create $via [$tech findLayer Metal2] -$half $low $half $high
    return $via
}

# The shapes that each of a cluster's two nets should carry, sorted, for drawing and for checking.
proc ::revision::expected {cluster} {
    variable stubs
    variable track
    variable bar
    variable program_via
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $cluster high buffer low high_net low_net
    set bit_net [[$buffer findITerm A] getNet]
    set nets [dict create high $high_net buffer $bit_net low $low_net]
    set shapes [dict create $high_net {} $low_net {}]
    dict for {role stub} $stubs {
        set inst [set $role]
        lassign $stub tech_via x y
        dict lappend shapes [dict get $nets $role] [list via revision_${role}_[$inst getOrient] {*}[point $inst $x $y]]
    }
    dict lappend shapes $bit_net [list via $program_via {*}[point $buffer [lindex [dict get $stubs buffer] 1] $track]]
    set chosen [expr {$bit_net eq $high_net ? "high" : "low"}]
    dict lappend shapes $bit_net [list via $program_via {*}[point [set $chosen] [lindex [dict get $stubs $chosen] 1] $track]]

    lassign [point $high [lindex $bar 0] $track] x0 y
    lassign [point $low [lindex $bar 1] $track] x1
    set half [expr {round(0.1 * $dbu)}]
    dict lappend shapes $bit_net [list Metal3 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    dict for {net list} $shapes { dict set shapes $net [lsort $list] }
    return $shapes
}

proc ::revision::drawn {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend shapes [list via [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# Each Via1's Metal1 pad must lie inside one rectangle of its pin, so that no new Metal1 edge comes
# near the cell's own shapes.
proc ::revision::pin_check {inst role pin} {
    variable stubs
    set tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [dict get $stubs $role] tech_via x y
    lassign [point $inst $x $y] x y
    foreach box [[$tech findVia $tech_via] getBoxes] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            lassign [point $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] ax ay
            lassign [point $inst [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] bx by
            if {[lindex $pad 0] >= min($ax, $bx) && [lindex $pad 2] <= max($ax, $bx) &&
                [lindex $pad 1] >= min($ay, $by) && [lindex $pad 3] <= max($ay, $by)} return
        }
    }
    utl::error FLW 1206 "Revision cell [$inst getName]: the Via1 pad leaves pin $pin."
}

# The flow sources this file at several hooks, inside its own procedures, so the work runs in a body of
# its own and leaves the caller's variables alone.
apply {{} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]

    # CELLS
    set clusters {}
    set cell_count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_regs.u_revision.* $name] && ![string match u_tap.u_version.* $name]} continue
        incr cell_count
        if {[regexp {^(.*)\.u_buffer$} $name -> prefix]} { lappend clusters $prefix }
    }
    if {[llength $clusters] != 12 || $cell_count != 36} {
        utl::error FLW 1200 "Revision ties: [llength $clusters] clusters of $cell_count cells, 12 of 36 expected."
    }

    set cells {}
    foreach prefix [lsort -dictionary $clusters] {
        set cluster {}
        foreach {role master} {high sg13g2_tiehi buffer sg13g2_buf_1 low sg13g2_tielo} {
            set inst [$block findInst $prefix.u_$role]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                utl::error FLW 1201 "Revision cluster $prefix has no $master named u_$role."
            }
            lappend cluster $inst
        }
        lassign $cluster high buffer low
        set high_net [[$high findITerm L_HI] getNet]
        set low_net [[$low findITerm L_LO] getNet]
        if {$high_net eq "NULL" || $low_net eq "NULL" || [[$buffer findITerm A] getNet] ni [list $high_net $low_net]} {
            utl::error FLW 1202 "Revision cluster $prefix: the buffer input is on neither tie's own net."
        }
        dict set cells $prefix [list $high $buffer $low $high_net $low_net]
    }

    # HOLD
    # The unused tie drives nothing and would go as dead logic, and repair would resize or remove the
    # buffer, so cells and nets are held from the floorplan on.
    dict for {prefix cluster} $cells {
        foreach object $cluster { $object setDoNotTouch 1 }
    }

    # The step that is due follows from the state of the cells and their nets.
    set statuses {}
    set wired 0
    dict for {prefix cluster} $cells {
        lassign $cluster high buffer low high_net low_net
        foreach inst [list $high $buffer $low] {
            set status [$inst getPlacementStatus]
            lappend statuses [expr {$status in {NONE UNPLACED} ? "UNPLACED" : $status}]
        }
        incr wired [expr {[llength [$high_net getSWires]] + [llength [$low_net getSWires]]}]
    }
    set statuses [lsort -unique $statuses]
    if {$statuses eq "UNPLACED"} {
        set step hold
    } elseif {$statuses eq "PLACED"} {
        set step place
    } elseif {$statuses eq "FIRM" && $wired == 0} {
        set step wire
    } elseif {$statuses eq "FIRM"} {
        set step check
    } else {
        utl::error FLW 1203 "Revision cells are partly placed or fixed: $statuses."
    }

    # PLACEMENT
    # After global placement each cluster is fixed in the free row span nearest to where its buffer landed,
    # and legal placement fits the other cells round it. Spans are free of fixed cells, blockages, and
    # supply shapes on Metal2, Metal3 or any via, with a margin for the drawn stubs.
    if {$step eq "place"} {
        set rows [$block getRows]
        set site_width [[[lindex $rows 0] getSite] getWidth]
        set row_height [[[lindex $rows 0] getSite] getHeight]
        set row_base [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
        set segments {}
        foreach row $rows {
            set box [$row getBBox]
            dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        }

        set obstacles {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set margin [expr {round(0.5 * $dbu)}]
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3}} continue
                    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                }
            }
        }
        set blocked {}
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            for {set y [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
                if {$y + $row_height > $y0 && [dict exists $segments $y]} { dict lappend blocked $y [list $x0 $x1] }
            }
        }

        set farthest 0
        dict for {prefix cluster} $cells {
            lassign $cluster high buffer low
            set high_width [[$high getMaster] getWidth]
            set width [expr {$high_width + [[$buffer getMaster] getWidth] + [[$low getMaster] getWidth]}]
            lassign [$buffer getLocation] buffer_x buffer_y
            set target_x [expr {$buffer_x - $high_width}]
            set best ""
            foreach y [lsort -integer [dict keys $segments]] {
                if {$best ne "" && abs($y - $buffer_y) >= [lindex $best 0]} continue
                set taken [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
                foreach segment [dict get $segments $y] {
                    lassign $segment start end orient
                    set left $start
                    foreach span [concat $taken [list [list $end $end]]] {
                        lassign $span taken_start taken_end
                        set right [expr {min($taken_start, $end)}]
                        set x [expr {max($left, min($target_x, $right - $width))}]
                        set x [expr {$start + (($x - $start + $site_width - 1) / $site_width) * $site_width}]
                        if {$x + $width <= $right} {
                            set cost [expr {abs($x - $target_x) + abs($y - $buffer_y)}]
                            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
                        }
                        set left [expr {max($left, $taken_end)}]
                    }
                }
            }
            if {$best eq ""} { utl::error FLW 1204 "Revision cluster $prefix: no free row span." }
            lassign $best cost x y orient
            dict lappend blocked $y [list $x [expr {$x + $width}]]
            foreach inst [list $high $buffer $low] {
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [[$inst getMaster] getWidth]
            }
            set farthest [expr {max($farthest, $cost)}]
        }
        puts [format "revision ties: 12 clusters fixed, the farthest %.2f um from where its buffer was" \
            [expr {$farthest / double($dbu)}]]
    }

    # DRAWING
    if {$step in {wire check}} {
        dict for {prefix cluster} $cells {
            lassign $cluster high buffer low high_net low_net
            lassign [$high getLocation] x y
            foreach {left inst} [list $high $buffer $buffer $low] {
                incr x [[$left getMaster] getWidth]
                if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne [$high getOrient]} {
                    utl::error FLW 1207 "Revision cluster $prefix is no longer abutted in one row."
                }
            }
            set shapes [expected $cluster]
            if {$step eq "check"} {
                foreach net [list $high_net $low_net] {
                    if {![$net isSpecial] || [drawn $net] ne [dict get $shapes $net]} {
                        utl::error FLW 1208 "Revision cluster $prefix: the wiring of [$net getName] is not as drawn."
                    }
                }
                continue
            }

            foreach {inst role pin} [list $high high L_HI $buffer buffer A $low low L_LO] {
                pin_check $inst $role $pin
                stub_via $role [$inst getOrient]
            }
            # Special nets are left alone by the routers, which take their wiring for obstructions.
            foreach net [list $high_net $low_net] {
                $net setSpecial
                set swire [odb::dbSWire_create $net FIXED]
                foreach shape [dict get $shapes $net] {
                    if {[lindex $shape 0] eq "via"} {
                        lassign $shape kind name x y
                        set via [expr {[$tech findVia $name] ne "NULL" ? [$tech findVia $name] : [$block findVia $name]}]
                        odb::dbSBox_create $swire $via $x $y NONE
                    } else {
                        odb::dbSBox_create $swire [$tech findLayer [lindex $shape 0]] {*}[lrange $shape 1 4] NONE
                    }
                }
            }
        }
    }

    # VALUES
    set values {}
    dict for {prefix cluster} $cells {
        lassign $cluster high buffer low high_net low_net
        if {![regexp {^(.*)\.g_bit\\?\[(\d+)\\?\]$} $prefix -> owner bit]} {
            utl::error FLW 1209 "Revision cluster $prefix has no bit index."
        }
        dict incr values $owner [expr {[[$buffer findITerm A] getNet] eq $high_net ? 1 << $bit : 0}]
    }
    puts "revision ties: $step, [join [lmap {owner value} $values {format "%s 0x%X" $owner $value}] {, }]"
} ::revision}
