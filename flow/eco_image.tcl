set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# The nets that the ECO rerouted stand out in the first highlight colour, the spares it used in the
# second, over the cells and macros with the signal wires hidden.
set handle [open $::env(ECO_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $::env(ECO_SPARES)]
set spares [split [string trim [read $handle]] "\n"]
close $handle
foreach name $nets {
    select -type Net -name [string map {\[ \\\[ \] \\\]} $name] -highlight 0
}
foreach name $spares {
    select -type Inst -name $name -highlight 1
}
gui::clear_selections
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution 3.0 -area $whole {*}$options $::env(FLOW_IMAGE)

# A closer view of the used spares, 100 um round them
set box ""
foreach name $spares {
    set inst_box [[[ord::get_db_block] findInst $name] getBBox]
    set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
        set box $corners
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
            [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
}
set margin [expr {100 * $dbu}]
set zoom [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
    [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
save_image -resolution 0.8 -area $zoom {*}$options $::env(FLOW_IMAGE_ZOOM)
