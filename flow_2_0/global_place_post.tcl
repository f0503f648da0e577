# A flop left far from every other moves beside its nearest before the chains are ordered (LDC_SCAN_STRAY).
if {[info exists ::env(LDC_SCAN_STRAY)]} {
    source [file join [file dirname [info script]] stray_flops.tcl]
}
# Chains first, so that no spare flop joins one.
source [file join [file dirname [info script]] scan_stitch.tcl]
# A derivative with widely spread gated registers then splits its clock gates (LDC_GATE_SPLIT_RADIUS),
# after the chains have moved their end and bridge flops, since those can be gated registers moved up to
# 900 um from their gate.
if {[info exists ::env(LDC_GATE_SPLIT_RADIUS)]} {
    source [file join [file dirname [info script]] gate_split.tcl]
}
source [file join [file dirname [info script]] spares.tcl]
# Each revision bit's tie-high, buffer and tie-low are fixed side by side near where the buffer landed.
source [file join [file dirname [info script]] revision_ties.tcl]
