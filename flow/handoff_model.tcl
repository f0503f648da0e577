source [file join [file dirname [info script]] handoff_corner.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# DESIGN
# One corner a session, because a session with several corners writes the slow clock-to-output into
# the fast view and hides hold misses at the top.
foreach library [corner_libraries $corner] { read_liberty $library }
read_db $::env(FLOW_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's SDC without its driving cells, since a driving cell on the clock ports would be
# counted into every arc.
read_sdc $::env(HANDOFF_SDC)

# MODEL
write_timing_model -library_name ldc_top_${mode}_$corner -cell_name ldc_top $::env(HANDOFF_LIB)

# RESET ASSERTION
# The writer takes the capturing register's clock latency off every check, also off the reset bound,
# which ignores clock latency. That left the reset arcs 1.4 to 3.5 ns optimistic, so a second model is
# written with ideal clocks, and flow/handoff_reset.py puts its reset arcs into the model above. Each
# ideal clock gets the smallest slew of the routed tree at any register of its own, because recovery
# grows as the clock edge gets sharper, so the arcs stay on the safe side.
foreach clock [all_clocks] {
    set sharpest {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        foreach property {slew_min_rise slew_min_fall} {
            set slew [get_property $pin $property]
            if {$sharpest eq {} || $slew < $sharpest} { set sharpest $slew }
        }
    }
    if {$sharpest eq {}} { error "No register clock pin of [get_name $clock]." }
    dict set slews [get_name $clock] $sharpest
}
unset_propagated_clock [all_clocks]
dict for {clock slew} $slews {
    puts "Ideal clock $clock with a slew of $slew ns for the reset arcs"
    set_clock_transition $slew [get_clocks $clock]
}
write_timing_model -library_name ldc_top_${mode}_${corner}_reset -cell_name ldc_top $::env(HANDOFF_RESET_LIB)
