# BITS
# A bit that changes moves the buffer input to the other tie's net, and with it the buffer's stub, the
# Metal3 bar and the programming Via2, which goes over the other tie's stub. Each tie keeps its own stub,
# so only the via moves in the layout. The lines of the changes are left in ::revision::changes.
namespace eval ::revision {
    variable changes {}
}

# The caller's variables are read but never written, so the work runs in a body of its own.
apply {{} {
    variable changes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # VALUES
    # The new LDC_ID revision and IDCODE version come from the caller's revision_id and revision_version,
    # or else from REVISION_ID and REVISION_VERSION in the environment.
    foreach name {revision_id revision_version} {
        if {[uplevel 1 [list info exists $name]]} {
            set $name [uplevel 1 [list set $name]]
        } elseif {[info exists ::env([string toupper $name])]} {
            set $name $::env([string toupper $name])
        } else {
            utl::error FLW 1210 "Revision change: no $name given."
        }
    }

    set cell_count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_regs.u_revision.* $name] || [string match u_tap.u_version.* $name]} { incr cell_count }
    }
    if {$cell_count != 36} { utl::error FLW 1211 "Revision change: $cell_count revision cells, 36 expected." }

    set changes {}
    foreach {owner value width} [list u_regs.u_revision $revision_id 8 u_tap.u_version $revision_version 4] {
        if {![string is entier -strict $value] || $value < 0 || $value >= (1 << $width)} {
            utl::error FLW 1212 "Revision change: $value is no $width-bit value for $owner."
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            set prefix "$owner.g_bit\\\[$bit\\\]"
            set cells {}
            foreach role {high buffer low} {
                set inst [$block findInst $prefix.u_$role]
                if {$inst eq "NULL"} { utl::error FLW 1213 "Revision change: no cell $prefix.u_$role." }
                lappend cells $inst
            }
            lassign $cells high buffer low
            set high_net [[$high findITerm L_HI] getNet]
            set low_net [[$low findITerm L_LO] getNet]
            set input [$buffer findITerm A]
            set wanted [expr {($value >> $bit) & 1}]
            lassign [expr {$wanted ? [list $low $low_net $high $high_net] : [list $high $high_net $low $low_net]}] \
                from_tie from_net to_tie to_net
            if {[$input getNet] eq $to_net} continue
            if {[$input getNet] ne $from_net || ![$from_net isSpecial] || ![$to_net isSpecial]} {
                utl::error FLW 1214 "Revision change: $prefix is not wired as a revision cluster."
            }

            # NETLIST
            foreach object [list $high $buffer $low $high_net $low_net] { $object setDoNotTouch 0 }
            $input disconnect
            $input connect $to_net
            foreach object [list $high $buffer $low $high_net $low_net] { $object setDoNotTouch 1 }

            # WIRING
            # Shapes are told apart by where they stand: in the old tie, its own stub and the via over it,
            # and elsewhere the buffer's.
            set tie_box [$from_tie getBBox]
            set shift [expr {[lindex [$to_tie getLocation] 0] - [lindex [$from_tie getLocation] 0]}]
            set kept {}
            set moved {}
            set via_moves {}
            foreach swire [$from_net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                        lassign [$box getViaXY] x y
                        set shape [list $via $x $y]
                    } else {
                        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        set x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                    set inside [expr {$x > [$tie_box xMin] && $x < [$tie_box xMax] && $y > [$tie_box yMin] && $y < [$tie_box yMax]}]
                    if {$inside && [$box isVia] && [$box getTechVia] ne "NULL"} {
                        lappend moved [list $via [expr {$x + $shift}] $y]
                        lappend via_moves [list $x $y [expr {$x + $shift}] $y]
                    } elseif {$inside} {
                        lappend kept $shape
                    } else {
                        lappend moved $shape
                    }
                }
                odb::dbSWire_destroy $swire
            }
            if {[llength $via_moves] != 1 || [llength $kept] != 1} {
                utl::error FLW 1215 "Revision change: $prefix has [llength $via_moves] programming vias and\
                    [llength $kept] tie stubs, 1 of each expected."
            }
            foreach {net shapes} [list $from_net $kept $to_net $moved] {
                set swire [odb::dbSWire_create $net FIXED]
                foreach shape $shapes { odb::dbSBox_create $swire {*}$shape NONE }
            }

            lassign [lindex $via_moves 0] old_x old_y new_x new_y
            lappend changes [format "%s bit %d to %d, Via2 from (%.3f, %.3f) to (%.3f, %.3f) um" \
                $owner $bit $wanted [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
                [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
        }
    }
    foreach change $changes { puts "revision change: $change" }
    puts "revision change: [llength $changes] bits changed"
} ::revision}

# Every cluster's wiring is then checked against its netlist, as after the routing.
source [file join [file dirname [info script]] revision_ties.tcl]
