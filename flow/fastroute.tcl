set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the pin access, so it is held back most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GAPS
# The gaps between the macros of a row hold no cells, so Metal2 there needs no room for pin access and
# takes the north-south wires with Metal4. The first global route overflowed only in the bank1 to map gaps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_macros {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    if {![regexp {u_port\W*(\d+)\W} [$inst getName] -> port]} continue
    set box [$inst getBBox]
    dict lappend row_macros $port [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
dict for {port boxes} $row_macros {
    set boxes [lsort -integer -index 0 $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set bottom [expr {min([lindex $west 2], [lindex $east 2])}]
        set top [expr {max([lindex $west 3], [lindex $east 3])}]
        set_global_routing_region_adjustment [list [expr {[lindex $west 1] / double($dbu)}] \
            [expr {$bottom / double($dbu)}] [expr {[lindex $east 0] / double($dbu)}] [expr {$top / double($dbu)}]] \
            -layer Metal2 -adjustment 0.1
    }
}
