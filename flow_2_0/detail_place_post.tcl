# REVISION PAIRS
# Legal placement leaves the two ties of a revision bit a few sites apart. Each pair moves into the
# nearest gap that holds both, side by side, and is then held FIRM so that no later legalization parts
# them.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Occupied spans of every row, by the row's lower edge
array set spans {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend spans($y) [list [$box xMin] [$box xMax] $inst]
    }
}
array set row_of {}
foreach row [$block getRows] {
    set row_of([[$row getBBox] yMin]) $row
}

set pair_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_regs.u_revision.* $name] && ![string match u_tap.u_version.* $name]} continue
    if {![string match *.u_high $name]} continue
    set partner [$block findInst [string range $name 0 end-6]u_low]
    if {[llength [[[$inst findITerm L_HI] getNet] getITerms]] > 1} {
        lassign [list $inst $partner] used unused
    } else {
        lassign [list $partner $inst] used unused
    }
    lassign [$used getLocation] used_x used_y
    set width [expr {[[$used getMaster] getWidth] + [[$unused getMaster] getWidth]}]
    set best ""
    foreach step {0 1 -1 2 -2 3 -3} {
        set y [expr {$used_y + $step * $row_height}]
        if {![info exists row_of($y)] || ![info exists spans($y)]} continue
        set row $row_of($y)
        set row_box [$row getBBox]
        set occupied [lsort -integer -index 0 [lmap span $spans($y) {
            if {[lindex $span 2] eq $used || [lindex $span 2] eq $unused} continue
            set span
        }]]
        set left [$row_box xMin]
        foreach span [concat $occupied [list [list [$row_box xMax] [$row_box xMax] ""]]] {
            lassign $span start end
            set x [expr {max($left, min($start - $width, $used_x))}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$x >= $left && $x + $width <= $start} {
                set cost [expr {abs($x - $used_x) + abs($y - $used_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient]] }
            }
            set left [expr {max($left, $end)}]
        }
    }
    if {$best eq ""} { error "revision pair $name: no gap for both cells near [expr {$used_x / 1000.0}]" }
    lassign $best cost x y orient
    $used setOrient $orient
    $unused setOrient $orient
    $used setLocation $x $y
    $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $used setPlacementStatus FIRM
    $unused setPlacementStatus FIRM
    lappend spans($y) [list $x [expr {$x + $width}] $used]
    incr pair_count
}
if {$pair_count != 12} { error "revision pairs: $pair_count placed, 12 expected" }
puts "revision pairs: $pair_count placed side by side"
utl::info FLW 13 "Placement violations after pairing [check_placement -verbose]."
