set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LAYOUT
# The final DEF is read with the technology LEF, whose cut resistances (20 ohm a via) the extraction
# takes. The layout database carries the platform's wire settings instead, a tenth of that.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# EXTRACTION
# The kit has one set of rules. A corner scales the capacitance of the nominal extraction through the
# SPEF's unit, as the max and min RC corners of sign-off do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
set nominal $::env(HANDOFF_SPEF).nominal
write_spef $nominal

set handle [open $nominal]
set text [read $handle]
close $handle
if {[regexp -all -line {^\*C_UNIT } $text] != 1
    || ![regexp -line -indices {^\*C_UNIT\s+([0-9.]+)\s+PF$} $text -> where]} {
    error "The SPEF has no single capacitance unit in pF."
}
lassign $where first last
set unit [expr {[string range $text $first $last] * $::env(HANDOFF_CAP_SCALE)}]
set handle [open $::env(HANDOFF_SPEF) w]
puts -nonewline $handle [string replace $text $first $last $unit]
close $handle
file delete $nominal
