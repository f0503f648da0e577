# SPARE CELLS
# Spares for later metal-only fixes, added once global placement has spread the logic. The core is cut
# into tiles, and further groups go to the tiles in proportion to their cell area. The base groups either
# follow the tiles, one in every tile with flops (release 1.2), or, when SPARE_REACH is set, cover the
# flops themselves, so that every flop has a base group within that many um. All spare inputs are tied
# low, at most eight pins to a tie cell, and their outputs are left open. Gates and ties are marked
# dont_touch, which keeps them out of every repair; flops are left free, because the tree builder stops
# at a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_tile [expr {round(120.0 * $dbu)}]
set spare_share 0.015
set spare_growth 1.18
set spare_reach ""
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
    set spare_reach $::env(SPARE_REACH)
    if {![string is double -strict $spare_reach] || $spare_reach < 60 || $spare_reach > 500} {
        error "spares: SPARE_REACH is '$spare_reach', not a reach in um between 60 and 500"
    }
}

set ::spare_base {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1}
set ::spare_extra {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_a21oi_1
                   sg13g2_xor2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1}

proc ::spare_area {masters} {
    set db [ord::get_db]
    set area 0.0
    set pins 0
    foreach name $masters {
        set master [$db findMaster $name]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr pins }
        }
    }
    set ties [expr {($pins + 7) / 8}]
    set tie [$db findMaster sg13g2_tielo]
    return [expr {$area + $ties * [$tie getWidth] * [$tie getHeight]}]
}

# LOGIC BY TILE
# Each tile is also cut into bins, and a group goes to the bin with the most free room near its
# target, so that spares stay out of the densest spots (the register file's routing is the tightest).
set bin_size [expr {$spare_tile / 5}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / $spare_tile))}]
set rows [expr {int(ceil(double([$core dy]) / $spare_tile))}]
set logic_area 0.0
array set tile_area {}
array set tile_flops {}
array set tile_flop_x {}
array set tile_flop_y {}
array set bin_used {}
set flop_x {}
set flop_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set logic_area [expr {$logic_area + $area}]
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, ($x - $core_x) / $spare_tile))}]
    set row [expr {min($rows - 1, max(0, ($y - $core_y) / $spare_tile))}]
    set tile "$column,$row"
    if {![info exists tile_area($tile)]} {
        set tile_area($tile) 0.0
        set tile_flops($tile) 0
        set tile_flop_x($tile) 0.0
        set tile_flop_y($tile) 0.0
    }
    set tile_area($tile) [expr {$tile_area($tile) + $area}]
    set bin "[expr {($x - $core_x) / $bin_size}],[expr {($y - $core_y) / $bin_size}]"
    if {![info exists bin_used($bin)]} { set bin_used($bin) 0.0 }
    set bin_used($bin) [expr {$bin_used($bin) + $area}]
    if {[string match sg13g2_sdfrbpq_* [$master getName]] || [string match sg13g2_dfrbpq_* [$master getName]]} {
        incr tile_flops($tile)
        set tile_flop_x($tile) [expr {$tile_flop_x($tile) + $x}]
        set tile_flop_y($tile) [expr {$tile_flop_y($tile) + $y}]
        lappend flop_x $x
        lappend flop_y $y
    }
}

# Room in each bin: its area less macros with their halo and the cells already there.
set halo [expr {round(5.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc ::bin_room {bin} {
    upvar 1 bin_used used macro_boxes boxes core_x core_x core_y core_y bin_size size core core
    lassign [split $bin ,] column row
    set x0 [expr {$core_x + $column * $size}]
    set y0 [expr {$core_y + $row * $size}]
    set x1 [expr {min($x0 + $size, [$core xMax])}]
    set y1 [expr {min($y0 + $size, [$core yMax])}]
    set room [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} { set room [expr {$room - double($dx) * $dy}] }
    }
    if {[info exists used($bin)]} { set room [expr {$room - $used($bin)}] }
    return $room
}

# The bin of a tile with the most room, nearest the target among equals; the group's area is booked.
proc ::group_spot {column row x y area} {
    upvar 1 bin_used used bin_size size core_x core_x core_y core_y
    set best ""
    for {set i 0} {$i < 5} {incr i} {
        for {set j 0} {$j < 5} {incr j} {
            set bin "[expr {$column * 5 + $i}],[expr {$row * 5 + $j}]"
            set room [uplevel 1 [list ::bin_room $bin]]
            set bx [expr {$core_x + ($column * 5 + $i) * $size + $size / 2}]
            set by [expr {$core_y + ($row * 5 + $j) * $size + $size / 2}]
            set cost [expr {-$room + 0.05 * $size * (abs($bx - $x) + abs($by - $y))}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $bin $bx $by] }
        }
    }
    lassign $best cost bin bx by
    if {![info exists used($bin)]} { set used($bin) 0.0 }
    set used($bin) [expr {$used($bin) + $area}]
    return [list [expr {$bx - $size / 4}] $by]
}

# The same for a group of the cover: the bins whose spot lies within one bin of the target.
proc ::cover_spot {x y area} {
    upvar 1 bin_used used bin_size size core_x core_x core_y core_y core core
    set column [expr {($x - $core_x) / $size}]
    set row [expr {($y - $core_y) / $size}]
    set best ""
    for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
        for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
            set bx [expr {$core_x + $i * $size + $size / 2}]
            set by [expr {$core_y + $j * $size + $size / 2}]
            if {$i < 0 || $j < 0 || $bx >= [$core xMax] || $by >= [$core yMax]} continue
            if {hypot($bx - $size / 4 - $x, $by - $y) > $size} continue
            set bin "$i,$j"
            set room [uplevel 1 [list ::bin_room $bin]]
            set cost [expr {-$room + 0.05 * $size * (abs($bx - $x) + abs($by - $y))}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $bin $bx $by] }
        }
    }
    if {$best eq ""} { return [list $x $y] }
    lassign $best cost bin bx by
    if {![info exists used($bin)]} { set used($bin) 0.0 }
    set used($bin) [expr {$used($bin) + $area}]
    return [list [expr {$bx - $size / 4}] $by]
}

# CREATION
set ::spare_cells 0
set ::spare_ties 0
proc ::spare_group {block tile kind masters x y} {
    set db [ord::get_db]
    set inputs {}
    set held {}
    set index 0
    foreach name $masters {
        set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${tile}_${kind}_${index}_[string range $name 7 end]"]
        $inst setLocation [expr {$x + 480 * $index}] $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {![string match sg13g2_sdfrbpq_* $name]} { lappend held $inst }
        incr index
        incr ::spare_cells
    }
    set tie_master [$db findMaster sg13g2_tielo]
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set name "spare_${tile}_${kind}_tie[expr {$first / 8}]"
        set tie [odb::dbInst_create $block $tie_master $name]
        $tie setLocation $x [expr {$y + 3780}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_lo"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] { $iterm connect $net }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr ::spare_ties
    }
    foreach inst $held { $inst setDoNotTouch 1 }
}

# BUDGET
set base_area [::spare_area $::spare_base]
set extra_area [::spare_area $::spare_extra]
set budget [expr {$spare_share * $spare_growth * $logic_area}]
set base_tiles {}
foreach tile [array names tile_flops] {
    if {$tile_flops($tile) > 0} { lappend base_tiles $tile }
}
set base_count [llength $base_tiles]

# REACH COVER
# Greedy cover of the flops: the flop farthest from every base group so far gets the next one, until
# none is beyond the reach. The group is pulled up to half the reach towards the uncovered flops
# around that flop, which needed about a tenth fewer groups on release 1.4's placement, and then takes
# the roomiest bin within one bin of that target. Distances are measured from the group's own spot, so the bin choice cannot leave
# a flop beyond the reach.
if {$spare_reach ne ""} {
    set reach [expr {$spare_reach * $dbu}]
    set flop_count [llength $flop_x]
    if {$flop_count == 0} { error "spares: no flops to cover" }
    set mean_x [expr {[tcl::mathop::+ {*}$flop_x] / double($flop_count)}]
    set mean_y [expr {[tcl::mathop::+ {*}$flop_y] / double($flop_count)}]
    set far -1.0
    set index 0
    set flop 0
    foreach x $flop_x y $flop_y {
        set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {$distance > $far} { lassign [list $distance $flop] far index }
        incr flop
    }
    set nearest [lrepeat $flop_count 1e30]
    set base_count 0
    while {1} {
        set far_x [lindex $flop_x $index]
        set far_y [lindex $flop_y $index]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach x $flop_x y $flop_y distance $nearest {
            if {$distance > $reach && hypot($x - $far_x, $y - $far_y) <= $reach} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        set shift_x [expr {$sum_x / $count - $far_x}]
        set shift_y [expr {$sum_y / $count - $far_y}]
        set scale [expr {min(1.0, 0.5 * $reach / max(1.0, hypot($shift_x, $shift_y)))}]
        set target_x [expr {round($far_x + $scale * $shift_x)}]
        set target_y [expr {round($far_y + $scale * $shift_y)}]
        lassign [::cover_spot $target_x $target_y $base_area] x y
        ::spare_group $block "reach$base_count" base $::spare_base $x $y
        incr base_count

        set worst -1.0
        set updated {}
        set flop 0
        foreach fx $flop_x fy $flop_y distance $nearest {
            set distance [expr {min($distance, hypot($fx - $x, $fy - $y))}]
            lappend updated $distance
            if {$distance > $worst} { lassign [list $distance $flop] worst index }
            incr flop
        }
        set nearest $updated
        if {$worst <= $reach} break
    }
    puts [format "spares: %d base groups cover %d flops, the farthest %.1f um from its group (reach %.0f um)" \
        $base_count $flop_count [expr {$worst / $dbu}] $spare_reach]
}

set extra_count [expr {int(($budget - $base_count * $base_area) / $extra_area)}]
if {$extra_count < 0} {
    error "spares: the base groups alone exceed the budget"
}

# Largest remainders share the extra groups out by cell area.
array set tile_extra {}
set assigned 0
set remainders {}
foreach tile [array names tile_area] {
    set exact [expr {$extra_count * $tile_area($tile) / $logic_area}]
    set tile_extra($tile) [expr {int($exact)}]
    incr assigned $tile_extra($tile)
    lappend remainders [list $tile [expr {$exact - int($exact)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$extra_count - $assigned - 1}]] {
    incr tile_extra([lindex $entry 0])
}

foreach tile [lsort [array names tile_area]] {
    lassign [split $tile ,] column row
    set name "${column}_${row}"
    set centre_x [expr {$core_x + $column * $spare_tile + $spare_tile / 2}]
    set centre_y [expr {$core_y + $row * $spare_tile + $spare_tile / 2}]
    if {$tile_flops($tile) > 0} {
        set centre_x [expr {round($tile_flop_x($tile) / $tile_flops($tile))}]
        set centre_y [expr {round($tile_flop_y($tile) / $tile_flops($tile))}]
        if {$spare_reach eq ""} {
            lassign [::group_spot $column $row $centre_x $centre_y $base_area] x y
            ::spare_group $block $name base $::spare_base $x $y
        }
    }
    for {set group 0} {$group < $tile_extra($tile)} {incr group} {
        lassign [::group_spot $column $row $centre_x $centre_y $extra_area] x y
        ::spare_group $block $name extra$group $::spare_extra $x $y
    }
}
global_connect
puts [format "spares: %d cells and %d ties in %d base and %d further groups, %.0f um2 for %.0f um2 of logic (%.2f%%)" \
    $::spare_cells $::spare_ties $base_count $extra_count \
    [expr {$base_count * $base_area / $dbu / $dbu + $extra_count * $extra_area / $dbu / $dbu}] \
    [expr {$logic_area / $dbu / $dbu}] \
    [expr {100.0 * ($base_count * $base_area + $extra_count * $extra_area) / $logic_area}]]
