# REVISION TIES
# Every cell of each revision bit (tie-high, tie-low and the bit's buffer) stays in place: the unused tie
# would go as dead logic, and the tie repair would put a fresh tie beside the load of the used one. Spares
# get the same mark after global placement.
set revision_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match u_regs.u_revision.* $name] && ![string match u_tap.u_version.* $name]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr revision_count
}
if {$revision_count != 36} {
    error "revision ties: found $revision_count cells, 36 expected"
}
puts "revision ties held: $revision_count cells"
