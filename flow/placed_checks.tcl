set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set failures {}

# DESIGN
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_DB)

# CONSTRAINTS BY MODE
# The object queries are wrapped while the SDC is read, so that a query which matches nothing fails
# the check; the timer would only warn and drop that line of the constraints.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ldc_query_$command
    proc $command {args} [string map [list COMMAND $command] {
        global unmatched
        set found [ldc_query_COMMAND {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend unmatched "COMMAND $args"
        }
        return $found
    }]
}
set sdc_dir [expr {[info exists ::env(LDC_SDC_DIR)] ? $::env(LDC_SDC_DIR) : "constraints"}]
foreach mode {func mbist shift capture} {
    set sdc $sdc_dir/ldc_${mode}.sdc
    if {[catch {with_output_to_variable log {read_sdc $sdc}} message]} {
        lappend failures "$mode: $sdc does not read: $message"
        continue
    }
    foreach query $unmatched {
        lappend failures "$mode: $query matches nothing"
    }
    set unmatched {}

    # Unconstrained endpoints
    with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
    set count 0
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoint} $line -> verb number]} {
            set count $number
        }
    }
    if {$count > 0} {
        lappend failures "$mode: $count unconstrained endpoints"
        puts $report
    }
    puts "$mode: constraints read, $count unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macro_masters $master] < 0} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro [$inst getName] is in orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
}
with_output_to_variable placement {catch {check_placement -verbose} status}
if {[regexp {(violation|Violation|fail)} $placement]} {
    lappend failures "placement: [string trim $placement]"
}

# SUPPLIES
# Every supply pin must sit on its net, and each net must reach its feed points in one piece.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

# VERDICT
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
    puts "placed checks: [llength $failures] failures"
    exit 1
}
puts "placed checks: pass"
