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
