set platform $::env(PLATFORM_DIR)
set supply 1.2
set load $::env(IR_LOAD)
set out_dir $::env(IR_DIR)

# MACRO POWER
# The power report weighs a macro's enable-dependent internal power by independent pin duties, which
# misses that a port's write and read enables are never high together (a map under MBIST), so each
# macro's internal power is taken as counted edge by edge from the dump with the Liberty of its cell.
set counted {}
set macro_cells {}
set handle [open $::env(IR_MACROS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^liberty (\S+) (\S+)$} $line -> cell path]} {
        dict set macro_cells $cell $path
    } elseif {[regexp {^macro (\S+) (\S+) internal_mw ([0-9.]+)$} $line -> name cell internal]} {
        if {![dict exists $macro_cells $cell]} { utl::error FLW 1007 "No Liberty for $cell of $name." }
        dict set counted $name $internal
    } else {
        utl::error FLW 1008 "Unparsed line in $::env(IR_MACROS): $line"
    }
}
close $handle
if {[dict size $counted] == 0} { utl::error FLW 1009 "No macro in $::env(IR_MACROS)." }

# DESIGN
# Typical corner, as the sign-off power check takes, with the parasitics extracted from the routed layout.
read_liberty $::env(IR_CELL_LIBERTY)
dict for {cell path} $macro_cells {
    read_liberty $path
}
read_db $::env(FLOW_DB)
read_sdc $::env(LDC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# GRID RESISTANCE
# The flow's wire settings leave their own sheet and cut resistances in the database (Metal1 ten times
# the kit's, Via1 a tenth), so every layer gets the technology LEF's value back before the grid is solved.
set tech_lef [file join $platform lef sg13g2_tech.lef]
set handle [open $tech_lef]
set layer ""
set kit_ohms {}
while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; continue }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer ne "" && ![dict exists $kit_ohms $layer]
        && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit value]} {
        dict set kit_ohms $layer $value
    }
}
close $handle
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {![dict exists $kit_ohms $name]} { utl::error FLW 1004 "No resistance for $name in $tech_lef." }
    set tech_layer [[ord::get_db_tech] findLayer $name]
    utl::info FLW 1005 [format "%s: %.4g ohm in the database, %.4g ohm in the technology LEF." $name \
        [$tech_layer getResistance] [dict get $kit_ohms $name]]
    $tech_layer setResistance [dict get $kit_ohms $name]
}

# ACTIVITY
# Every net of the flat netlist is in the dump, and -nets carries each net's toggles to the macro pins on
# it, which the SRAM Liberty needs for its enable-dependent power. The window is the one that the macros
# were counted over.
set vcd_args [list -scope $::env(IR_SCOPE) -nets -begin_time $::env(IR_BEGIN_PS) -end_time $::env(IR_END_PS)]
read_vcd {*}$vcd_args $::env(IR_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    utl::error FLW 1006 "No annotation counts in the activity report."
}

# POWER
with_output_to_variable power_text {report_power -digits 5}
puts $power_text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
    utl::error FLW 1000 "No total line in the power report."
}

# Each macro keeps the tool's switching and leakage power, and takes the counted internal power in place
# of the tool's.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr placed }
}
if {$placed != [dict size $counted]} {
    utl::error FLW 1010 "$placed macros in the database, [dict size $counted] in $::env(IR_MACROS)."
}
set sta_corner [lindex [sta::corners] 0]
set macro_lines {}
set counted_total $total
foreach cell [dict keys $macro_cells] {
    foreach inst [get_cells -filter "ref_name == $cell" *] {
        set name [get_full_name $inst]
        if {![dict exists $counted $name]} { utl::error FLW 1011 "Macro $name is not in $::env(IR_MACROS)." }
        lassign [sta::instance_power $inst $sta_corner] tool_internal switching leakage tool_total
        set internal [expr {[dict get $counted $name] * 1e-3}]
        set macro_total [expr {$internal + $switching + $leakage}]
        set_pdnsim_inst_power -inst $name -power $macro_total
        set counted_total [expr {$counted_total - $tool_total + $macro_total}]
        lappend macro_lines [format "macro %s %s internal_mw %.4f tool_internal_mw %.4f total_mw %.4f" $name $cell \
            [expr {$internal * 1e3}] [expr {$tool_internal * 1e3}] [expr {$macro_total * 1e3}]]
        dict unset counted $name
    }
}
if {[dict size $counted] != 0} {
    utl::error FLW 1012 "No instance in the database for [join [dict keys $counted] {, }]."
}
utl::info FLW 1013 [format "Load power %.3f mW with the counted macros, %.3f mW from the power report." \
    [expr {$counted_total * 1e3}] [expr {$total * 1e3}]]

set result [open $out_dir/$load.result w]
puts $result [format "load %s power_mw %.3f tool_power_mw %.3f" $load [expr {$counted_total * 1e3}] [expr {$total * 1e3}]]
puts $result "pins annotated $annotated unannotated $unannotated"
puts $result [join $macro_lines "\n"]

# FEED POINTS
# The block is fed only at its supply pins, the TopMetal1 stubs of the power grid, so the sources are
# read from those pins and nothing else.
set dbu [$block getDbUnitsPerMicron]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources $out_dir/$load.$net.vsrc
    set file [open $sources w]
    set count 0
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { utl::error FLW 1001 "$net has no supply pin." }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                utl::error FLW 1002 "$net has a pin on [[$box getTechLayer] getName], not TopMetal1."
            }
            puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {min([$box dx], [$box dy]) / double($dbu)}] $volts]
            incr count
        }
    }
    close $file
    puts $result "feeds $net $count"

    # TAP SHAPES
    # Per tap, the narrowest TopMetal1 shape of the rail that it touches and the TopVia1 arrays under it,
    # for the tap check's current densities.
    set file [open $out_dir/$load.$net.taps w]
    set wires {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {min([$box dx], [$box dy])}]]
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set width [expr {min([$box dx], [$box dy])}]
            foreach wire $wires {
                lassign $wire x0 y0 x1 y1 wire_width
                if {$x0 < [lindex $pin 2] && $x1 > [lindex $pin 0] && $y0 < [lindex $pin 3] && $y1 > [lindex $pin 1]} {
                    set width [expr {min($width, $wire_width)}]
                }
            }
            puts $file [format "tap %.3f %.3f %.3f %.3f metal_width %.3f" {*}[lmap value $pin {expr {$value / double($dbu)}}] \
                [expr {$width / double($dbu)}]]
            foreach via $vias {
                if {[$via xMin] >= [lindex $pin 2] || [$via xMax] <= [lindex $pin 0]
                    || [$via yMin] >= [lindex $pin 3] || [$via yMax] <= [lindex $pin 1]} { continue }
                set cuts 0
                set cut_area 0.0
                foreach cut [$via getViaBoxes] {
                    if {[[$cut getTechLayer] getName] ne "TopVia1"} { continue }
                    incr cuts
                    set cut_area [expr {$cut_area + [$cut getDX] * [$cut getDY] / double($dbu) / $dbu}]
                }
                if {$cuts == 0} { continue }
                puts $file [format "via %.3f %.3f %.3f %.3f cuts %d area %.4f" [expr {[$via xMin] / double($dbu)}] \
                    [expr {[$via yMin] / double($dbu)}] [expr {[$via xMax] / double($dbu)}] \
                    [expr {[$via yMax] / double($dbu)}] $cuts $cut_area]
            }
        }
    }
    close $file

    # DROP
    set_pdnsim_net_voltage -net $net -voltage $volts
    # The wire currents of the solved grid give each tap's current to the tap check.
    with_output_to_variable text {analyze_power_grid -net $net -vsrc $sources \
        -voltage_file $out_dir/$load.$net.voltage.csv -enable_em -em_outfile $out_dir/$load.$net.em.csv}
    puts $text
    if {![regexp {Worstcase IR drop:\s+(\S+)\s*V} $text -> drop]
        || ![regexp {Total power\s*:\s+(\S+)\s*W} $text -> solved_power]} {
        utl::error FLW 1003 "No worst-case drop or total power in the report for $net."
    }
    puts $result [format "rail %s drop_mv %.4f power_mw %.1f" $net [expr {$drop * 1e3}] [expr {$solved_power * 1e3}]]
}
close $result
