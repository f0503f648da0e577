# CORNER LIBRARIES
# The SRAM views of the fast corner are characterised at -55 C, the cells at -40 C.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc corner_libraries {corner} {
    global corner_views
    if {![dict exists $corner_views $corner]} { error "Unknown corner $corner." }
    lassign [dict get $corner_views $corner] cells macros
    set files [list $::env(PLATFORM_DIR)/lib/$cells.lib]
    foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$macros.lib
    }
    return $files
}
