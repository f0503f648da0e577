set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]

# MACROS
# Each port's row holds bank0, bank1 and its map from west to east.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set map_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set macros {}
set macro_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}} continue
    if {![regexp {u_port\W*(\d+)\W.*u_(bank0|bank1|map)\W} [$inst getName] -> port role]} {
        utl::error FLW 901 "Macro [$inst getName] names no port and bank."
    }
    if {[dict exists $macros $port $role]} {
        utl::error FLW 902 "Two macros for port $port $role."
    }
    dict set macros $port $role $inst
    lappend macro_insts $inst
}
foreach port {0 1 2 3} {
    foreach role {bank0 bank1 map} {
        if {![dict exists $macros $port $role]} { utl::error FLW 903 "No macro for port $port $role." }
    }
}

# The orientation that turns a master's signal pins to the wanted edge.
proc pin_orientation {master wanted} {
    set height [$master getHeight]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] < $height / 2} { incr low } else { incr high }
            }
        }
    }
    set native [expr {$low > $high ? "down" : "up"}]
    return [expr {$native eq $wanted ? "R0" : "MX"}]
}

set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set map_width [expr {[$map_master getWidth] / double($dbu)}]
set map_height [expr {[$map_master getHeight] / double($dbu)}]

# Rows from north to south: north band, row 0, channel A, rows 1 and 2 back to back, channel B, row 3
# and the south band. Rows 0 and 2 face down and rows 1 and 3 face up, so every pin edge lies on its
# channel. Channel A is the widest, because the placer puts the register file and the delay calculator
# in it, next to the maps of rows 0 and 1, and their buses to all four ports cross it where it meets
# the bank1-to-map gap. Held in the north band instead, they overflowed the row 0 gaps on their way
# down. The north band keeps room for the register interface and the spill of the port 0 and 1 front
# ends, and the south band holds only the TAP, test control and the scan ports.
# A derivative in a larger outline sets its own sizes (LDC_CHANNEL_A and the like in its settings).
proc floorplan_size {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set south_band [floorplan_size LDC_SOUTH_BAND 56.0]
set channel_b [floorplan_size LDC_CHANNEL_B 200.0]
set channel_a [floorplan_size LDC_CHANNEL_A 331.0]

# Rows 1 and 2 meet with two cell rows between them. Abutted, the banks' own Metal2 came within
# 0.06 um of each other across the seam.
set seam [expr {2 * $site_height}]

set on_rows [list {y base step} {expr {$base + round(($y - $base) / $step) * $step}}]
set above_on_rows [list {y base step} {expr {$base + ceil(($y - $base) / $step - 1e-6) * $step}}]
set row3_bottom [apply $on_rows [expr {$core_bottom + $south_band}] $core_bottom $site_height]
set row2_bottom [apply $on_rows [expr {$row3_bottom + $bank_height + $channel_b}] $core_bottom $site_height]
set row1_bottom [apply $above_on_rows [expr {$row2_bottom + $bank_height + $seam}] $core_bottom $site_height]
set row0_bottom [apply $on_rows [expr {$row1_bottom + $bank_height + $channel_a}] $core_bottom $site_height]
set north_band [expr {$core_bottom + $core_height - $row0_bottom - $bank_height}]
if {$north_band < 100.0} {
    utl::error FLW 907 [format "The north band is %.2f um, under 100 um." $north_band]
}
utl::info FLW 908 [format "Rows at %.2f, %.2f, %.2f and %.2f um; seam %.2f um, north band %.2f um." \
    $row0_bottom $row1_bottom $row2_bottom $row3_bottom [expr {$row1_bottom - $row2_bottom - $bank_height}] $north_band]
set row_bottoms [list $row0_bottom $row1_bottom $row2_bottom $row3_bottom]
set pin_edges {down up down up}

# Columns of at least 120 um stay at both ends. The bank1-to-map gap is the widest, because the logic
# round the maps sends most of its wires north and south through it, and global routing overflowed
# at its mouth on channel A at 130 um.
set west_column [floorplan_size LDC_WEST_COLUMN 130.0]
set bank_gap [floorplan_size LDC_BANK_GAP 70.0]
set map_gap [floorplan_size LDC_MAP_GAP 195.0]

# A macro edge under a TopMetal1 strap (8 um wide, every 20 um from 6 um into the core) gets the core
# grid's via stack to Metal1 beside the macro grid's vias to its Metal5 straps, and their cuts clash.
# Every macro edge is therefore kept at least 6 um from a strap centre.
proc clear_of_straps {x width core_left site_width} {
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
    while 1 {
        set clear 1
        foreach edge [list $x [expr {$x + $width}]] {
            set phase [expr {fmod($edge - $core_left - 6.0, 20.0)}]
            if {$phase < 6.0 || $phase > 14.0} { set clear 0 }
        }
        if {$clear} { return $x }
        set x [expr {$x + $site_width}]
    }
}
set bank0_x [clear_of_straps [expr {$core_left + $west_column}] $bank_width $core_left $site_width]
set bank1_x [clear_of_straps [expr {$bank0_x + $bank_width + $bank_gap}] $bank_width $core_left $site_width]
# The map's west edge also sits on a boundary of the global router's gcells (15 Metal2 pitches, 7.2 um).
# Where it cut a gcell, that gcell counted the whole map against the gap's last column of north-south
# wires, and route-14 overflowed there by a few tracks.
set gcell [expr {15 * 0.48}]
set map_x [expr {ceil(($bank1_x + $bank_width + $map_gap) / $gcell - 1e-6) * $gcell}]
set map_x [clear_of_straps $map_x $map_width $core_left $site_width]
if {abs($map_x / $gcell - round($map_x / $gcell)) > 1e-6} {
    utl::error FLW 911 [format "The map column at %.2f um is off the gcell grid." $map_x]
}
set east_column [expr {$core_left + $core_width - $map_x - $map_width}]
if {$east_column < 120.0} {
    utl::error FLW 905 [format "The east column is %.2f um, under 120 um." $east_column]
}
utl::info FLW 906 [format "Macro columns at %.2f, %.2f and %.2f um; gaps %.2f and %.2f um, east column %.2f um." \
    $bank0_x $bank1_x $map_x [expr {$bank1_x - $bank0_x - $bank_width}] [expr {$map_x - $bank1_x - $bank_width}] $east_column]

foreach port {0 1 2 3} {
    set bottom [lindex $row_bottoms $port]
    set edge [lindex $pin_edges $port]
    set bank_orient [pin_orientation $bank_master $edge]
    set map_orient [pin_orientation $map_master $edge]
    set map_y [expr {$edge eq "down" ? $bottom : $bottom + $bank_height - $map_height}]
    place_macro -macro_name [[dict get $macros $port bank0] getName] -location [list $bank0_x [format %.3f $bottom]] -orientation $bank_orient -exact
    place_macro -macro_name [[dict get $macros $port bank1] getName] -location [list $bank1_x [format %.3f $bottom]] -orientation $bank_orient -exact
    place_macro -macro_name [[dict get $macros $port map] getName] -location [list $map_x [format %.3f $map_y]] -orientation $map_orient -exact
}

# KEEP-OUTS
# A 5 um ring keeps cells off each macro edge, so the pins along the channel edge stay reachable.
set keep_out 5.0
foreach macro $macro_insts {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    create_blockage -region [list \
        [expr {max([$core xMin], [$box xMin] - $keep_out * $dbu) / double($dbu)}] \
        [expr {max([$core yMin], [$box yMin] - $keep_out * $dbu) / double($dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $keep_out * $dbu) / double($dbu)}] \
        [expr {min([$core yMax], [$box yMax] + $keep_out * $dbu) / double($dbu)}]]
}

# GAP MOUTHS
# The gaps between the macros of a row carry the north-south wires on Metal2 and Metal4, and the first
# global route overflowed where the placer had filled them with cells. Soft blockages keep the global
# placer out of them and 15 um beyond the row into the channels, where the last overflow stood at the
# mouths, and the legalizer can still use their edges.
set mouth 15.0
foreach port {0 1 2 3} {
    set row [list [dict get $macros $port bank0] [dict get $macros $port bank1] [dict get $macros $port map]]
    set bank_box [[lindex $row 0] getBBox]
    foreach west [lrange $row 0 1] east [lrange $row 1 2] {
        create_blockage -soft -region [list \
            [expr {([[$west getBBox] xMax] + $keep_out * $dbu) / double($dbu)}] \
            [expr {max([$core yMin], [$bank_box yMin] - $mouth * $dbu) / double($dbu)}] \
            [expr {([[$east getBBox] xMin] - $keep_out * $dbu) / double($dbu)}] \
            [expr {min([$core yMax], [$bank_box yMax] + $mouth * $dbu) / double($dbu)}]]
    }
}

# FIXED CELLS
# The case-analysis buffers carry the mode settings of every SDC, and buffer removal would take them.
foreach name {u_test.u_test_mode_buf u_mbist.u_active_buf} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 904 "Case-analysis buffer $name is missing." }
    $inst setDoNotTouch 1
}

source [file join [file dirname [info script]] scan_swap.tcl]
