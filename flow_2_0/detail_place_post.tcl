# REVISION TIES
# The clusters are drawn once legal placement is done: fixed via stacks to a Metal3 bar and one Via2 that
# sets the bit, as special wiring of the tie nets, so that a revision change moves a Via2 alone.
source [file join [file dirname [info script]] revision_ties.tcl]
