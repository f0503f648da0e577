# GLOBAL CONNECTIONS
# The macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 40.0 -offset 6.0 -starts_with POWER -extend_to_core_ring

# EDGE BARS
# A ring whose north and south sides are Metal5 gives each of these edges a VDD and a VSS bar,
# parallel, so the TopMetal1 straps of one rail cross the other rail's bar on another layer and
# land only on their own. Its east and west sides are TopMetal1, parallel to the straps.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {30.0 8.0} -spacings {4.0 4.0} -core_offsets {2.0 2.0}

# Two columns of cuts at each rail keep the stacked vias narrow, so that they leave the signal layers
# under the 8 um straps free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# MACRO GRIDS
# A macro's Metal4 supply pins lie in bands (VDD!, then VDDARRAY! above it, VSS! at full height),
# so each band gets its own Metal5 straps, VDD and VSS in turn with VDD at both ends. The bands are
# read from the macro's pins and flipped for MX.
set strap_width 3.0
set strap_step 12.0
foreach master_name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set master [[ord::get_db] findMaster $master_name]
    set height [expr {[$master getHeight] / double($dbu)}]
    set bands {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {$name ni {VDD! VDDARRAY!}} continue
        set low $height
        set high 0.0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                set bottom [expr {[$box yMin] / double($dbu)}]
                set top [expr {[$box yMax] / double($dbu)}]
                if {$top - $bottom >= $height - 0.01} continue
                set low [expr {min($low, $bottom)}]
                set high [expr {max($high, $top)}]
            }
        }
        lappend bands [list $low $high]
    }

    foreach orient {R0 MX} {
        set grid macro_[string range $master_name 11 12]_$orient
        define_pdn_grid -name $grid -macro -cells $master_name -orient $orient -grid_over_boundary
        foreach band $bands {
            lassign $band low high
            if {$orient eq "MX"} { lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high }
            set count [expr {max(3, int(($high - $low) / $strap_step))}]
            if {$count % 2 == 0} { incr count -1 }
            set step [expr {($high - $low) / $count}]
            for {set strap 0} {$strap < $count} {incr strap} {
                set offset [expr {round(($low + ($strap + 0.5) * $step - $strap_width / 2) * 200) / 200.0}]
                set net [expr {$strap % 2 == 0 ? "VDD" : "VSS"}]
                add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height \
                    -offset $offset -nets $net -number_of_straps 1
            }
        }
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}
