set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# Channel A lies between the rows of ports 0 and 1, channel B between those of ports 2 and 3.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    if {![regexp {u_port\W*(\d+)\W} [$inst getName] -> port]} continue
    set box [$inst getBBox]
    dict set rows $port [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[dict size $rows] != 4} { utl::error FLW 920 "Pins need the four macro rows placed first." }
set channel_a [list [lindex [dict get $rows 1] 1] [lindex [dict get $rows 0] 0]]
set channel_b [list [lindex [dict get $rows 3] 1] [lindex [dict get $rows 2] 0]]
set row_seam [lindex [dict get $rows 1] 0]

# Each port takes the half of its channel next to its own row, ports 0 and 2 the upper half.
proc channel_half {channel half} {
    lassign $channel low high
    set middle [expr {($low + $high) / 2}]
    if {$half eq "upper"} { return [format %.2f-%.2f $middle [expr {$high - 5}]] }
    return [format %.2f-%.2f [expr {$low + 5}] $middle]
}

# WEST
set_io_pin_constraint -region left:[channel_half $channel_a upper] -pin_names [get_ports {rx0_* txhf[0]}]
set_io_pin_constraint -region left:[channel_half $channel_a lower] -pin_names [get_ports {rx1_* txhf[1]}]
set_io_pin_constraint -region left:[channel_half $channel_b upper] -pin_names [get_ports {rx2_* txhf[2]}]
set_io_pin_constraint -region left:[channel_half $channel_b lower] -pin_names [get_ports {rx3_* txhf[3]}]
# The core clock and reset enter at the seam of rows 1 and 2, halfway between the channels.
set_io_pin_constraint -region left:[format %.2f-%.2f [expr {$row_seam - 20}] [expr {$row_seam + 20}]] \
    -pin_names [get_ports {clk_core rst_core_n}]

# EAST
set_io_pin_constraint -region right:[channel_half $channel_a upper] -pin_names [get_ports {cmb0_*}]
set_io_pin_constraint -region right:[channel_half $channel_a lower] -pin_names [get_ports {cmb1_*}]
set_io_pin_constraint -region right:[channel_half $channel_b upper] -pin_names [get_ports {cmb2_*}]
set_io_pin_constraint -region right:[channel_half $channel_b lower] -pin_names [get_ports {cmb3_*}]

# NORTH
set_io_pin_constraint -region top:* -pin_names [get_ports {clk_reg rst_reg_n reg_*}]

# SOUTH
set_io_pin_constraint -region bottom:* -pin_names [get_ports {tck trst_n tms tdi tdo tdo_en scan_*}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 60

# The pins are fixed here because the later pin step of the flow runs without these regions.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
