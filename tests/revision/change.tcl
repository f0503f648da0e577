read_db $::env(REVISION_INPUT)
source [file join [file dirname [info script]] .. .. flow_2_0 revision_change.tcl]
write_db $::env(REVISION_OUTPUT)
