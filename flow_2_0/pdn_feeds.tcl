set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal1]
set bar_layer [$tech findLayer Metal5]
set core [$block getCoreArea]

# FEED POINTS
# Supply enters at two taps per rail on the north edge and two on the south edge. Each tap is a
# TopMetal1 stub over its own rail's Metal5 bar, centred on a strap of that rail, and the stubs are
# the only supply pins of the block.
set stub_width [expr {12 * $dbu}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set bars {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] eq $top_layer && [$box dy] > [$core dy] / 2} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {[$box getTechLayer] eq $bar_layer && [$box dx] > [$core dx] / 2} {
                lappend bars [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $straps] < 2 || [llength $bars] != 2} {
        utl::error FLW 930 "$net_name has [llength $straps] TopMetal1 straps and [llength $bars] Metal5 bars, not a full grid."
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set swire [odb::dbSWire_create $net ROUTED]

    foreach bar $bars {
        lassign $bar bottom top
        foreach share {0.25 0.75} {
            set target [expr {[$core xMin] + $share * [$core dx]}]
            set x [lindex $straps 0]
            foreach strap $straps {
                if {abs($strap - $target) < abs($x - $target)} { set x $strap }
            }
            set left [expr {$x - $stub_width / 2}]
            set right [expr {$x + $stub_width / 2}]
            odb::dbSBox_create $swire $top_layer $left $bottom $right $top STRIPE
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top_layer $left $bottom $right $top
            $bpin setPlacementStatus FIRM
            utl::info FLW 931 [format "Feed point %s at (%.2f, %.2f) um on TopMetal1." $net_name \
                [expr {$x / double($dbu)}] [expr {($bottom + $top) / 2.0 / $dbu}]]
        }
    }
}
