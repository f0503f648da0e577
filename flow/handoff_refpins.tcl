source [file join [file dirname [info script]] handoff_corner.tcl]
set corners {slow typ fast}

# DESIGN
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
}
read_db $::env(FLOW_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_DIR)/ldc_top_$corner.spef
}

# REFERENCE PINS
# The port budgets count from the register clock pin that lies nearest the mean clock arrival at
# every corner. The mode's own SDC is read so that the pin is chosen under its case analysis.
set ::clock_tree_built 1
read_sdc constraints/ldc_$::env(HANDOFF_MODE).sdc
set out [open $::env(HANDOFF_REFS) w]
foreach clock {clk_core clk_reg tck} {
    set reference [at_mean_arrival $clock]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} { error "No reference pin for $clock: the tree has no sinks." }
    puts $out "$clock\t[get_full_name [lindex $reference $at+1]]"
}
close $out
