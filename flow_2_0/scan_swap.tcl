set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS
# The TAP controller, instruction register and test control register stay plain, so scan never
# disturbs the test setup that holds it.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
    if {[string match u_tap.* [$inst getName]]} continue
    lappend flops $inst
}

# SWAP
# Each scan input loops back to its own output until the chains are stitched after placement,
# so every flop holds its value in shift and nothing is left floating.
set swapped 0
foreach flop $flops {
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict get $nets Q] ne "NULL"} { [$scan_flop findITerm SCD] connect [dict get $nets Q] }
    incr swapped
}
utl::info FLW 910 "Scan swap: $swapped flops to [$scan_master getName], [llength [$block getInsts]] instances."

# PORT BUFFER
# The flow's port buffering leaves out inputs under case analysis, so the scan enable gets its buffer
# here, and the repair after placement builds its tree from that buffer.
insert_buffer -buffer_cell sg13g2_buf_4 -net [$scan_enable getName] -buffer_name scan_en_port -net_name scan_en_tree
