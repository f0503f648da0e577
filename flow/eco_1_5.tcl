set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set flow_dir [file dirname [info script]]
set sdc_dir [file join $flow_dir .. constraints]
set work_dir $::env(ECO_DIR)
file mkdir $work_dir

# DESIGN
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty $sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
source [file join $flow_dir cut_resistance.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(ECO_REPORT) w]
proc ::note {text} {
    puts $::report $text
    flush $::report
    puts $text
}

# MODES AND CORNERS
# Release 1.5 is timed in the modes of release 2.0: its mbist mode leaves the MBIST enable free.
set ::clock_tree_built 1
set slow_libs [lmap lib [get_libs *slow*] {get_name $lib}]
set fast_libs [lmap lib [get_libs *fast*] {get_name $lib}]
foreach mode {func mbist shift capture} {
    set_mode $mode
    read_sdc -mode $mode [file join $sdc_dir ldc_$mode.sdc]
    if {$mode eq "capture"} { source [file join $flow_dir capture_as_built.tcl] }
    set_mode $mode
    set_propagated_clock [all_clocks]
}

proc ::eco_parasitics {label} {
    set nominal [file join $::work_dir $label.spef]
    write_def [file join $::work_dir $label.def]
    set ::env(FLOW_DEF) [file join $::work_dir $label.def]
    set ::env(FLOW_SPEF) $nominal
    exec openroad -exit [file join $::flow_dir extract.tcl] > [file join $::work_dir ${label}_extract.log] 2>@1
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set in [open $nominal]
        set out [open [file join $::work_dir ${label}_$corner.spef] w]
        set scaled 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $factor}] $unit"
                incr scaled
            }
            puts $out $line
        }
        close $in
        close $out
        if {$scaled != 1} { utl::error FLW 970 "$nominal has $scaled C_UNIT lines." }
        read_spef -name ${label}_$corner [file join $::work_dir ${label}_$corner.spef]
    }
    foreach mode {func mbist shift capture} {
        foreach corner {slow fast} {
            set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
            define_scene ${label}_${mode}_$corner -mode $mode -liberty $libs -spef ${label}_$corner
        }
    }
    set_mode func
}

proc ::scene_slacks {label} {
    set misses 0
    foreach mode {func mbist shift capture} {
        set_mode $mode
        foreach corner {slow fast} {
            set scene ${label}_${mode}_$corner
            set setup [worst_slack -max -scene $scene]
            set hold [worst_slack -min -scene $scene]
            if {$setup < 0 || $hold < 0} { incr misses }
            ::note [format "%s, %s %s: setup %.3f ns, hold %.3f ns" $label $mode $corner $setup $hold]
        }
    }
    set_mode func
    return $misses
}

# Slew and capacitance violators of one label's scenes; the counts of the whole session would also take
# in the scenes before the patch, whose parasitics lack the new nets.
proc ::limit_misses {label} {
    set count 0
    foreach mode {func mbist shift capture} {
        set_mode $mode
        foreach corner {slow fast} {
            with_output_to_variable violators {
                report_check_types -scene ${label}_${mode}_$corner -max_slew -max_capacitance -violators
            }
            incr count [regexp -all {VIOLATED} $violators]
        }
    }
    set_mode func
    return $count
}

# Every instance with its master, place and status, fill included, and every net with its pins.
proc ::snapshot {} {
    set insts {}
    foreach inst [$::block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return [list $insts $nets]
}

# BEFORE
::eco_parasitics before
::scene_slacks before
::note "before: [::limit_misses before] slew or capacitance limits broken"
lassign [::snapshot] insts_before nets_before
global_route -start_incremental

# NAMES
# The plan names instances and nets as the netlist prints them; the database escapes the brackets of
# hierarchical names.
proc ::plain {name} { return [string map {\\ ""} $name] }
array set insts_by_name {}
foreach inst [$block getInsts] { set insts_by_name([::plain [$inst getName]]) $inst }
array set nets_by_name {}
foreach net [$block getNets] { set nets_by_name([::plain [$net getName]]) $net }

proc ::instance {name} {
    if {![info exists ::insts_by_name($name)]} { utl::error FLW 971 "No instance $name in the database." }
    return $::insts_by_name($name)
}
proc ::database_name {name} {
    if {[string first . $name] < 0} { return $name }
    return [string map {\[ \\\[ \] \\\]} $name]
}
proc ::net {name} {
    if {![info exists ::nets_by_name($name)]} { utl::error FLW 972 "No net $name in the database." }
    return $::nets_by_name($name)
}
proc ::new_net {name} {
    if {[info exists ::nets_by_name($name)]} { utl::error FLW 983 "Net $name exists already." }
    set net [odb::dbNet_create $::block [::database_name $name]]
    if {$net eq "NULL"} { utl::error FLW 973 "Net $name cannot be created." }
    set ::nets_by_name($name) $net
    return $net
}
proc ::wire_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 974 "[$inst getName] has no pin $pin." }
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

# REVISION
# The release's revision and IDCODE version are read from its package. Each bit that changes moves its
# net from one tie of the pair to the other; the other tie takes the spare net.
proc ::loads {net} {
    return [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
}
proc ::release_value {name} {
    set handle [open $::env(ECO_RELEASE)]
    set text [read $handle]
    close $handle
    if {![regexp "$name = (\\d+)'h(\[0-9A-Fa-f_\]+);" $text -> width value]} {
        utl::error FLW 975 "No $name in $::env(ECO_RELEASE)."
    }
    return [list $width [expr {"0x[string map {_ ""} $value]"}]]
}

foreach {prefix constant} {u_regs.u_revision REVISION u_tap.u_version IDCODE_VERSION} {
    lassign [::release_value $constant] width value
    for {set bit 0} {$bit < $width} {incr bit} {
        set high [$block findInst "$prefix.g_bit\\\[$bit\\\].u_high"]
        set low [$block findInst "$prefix.g_bit\\\[$bit\\\].u_low"]
        if {$high eq "NULL" || $low eq "NULL"} { utl::error FLW 976 "No tie pair for $prefix bit $bit." }
        set high_pin [$high findITerm L_HI]
        set low_pin [$low findITerm L_LO]
        set high_used [expr {[::loads [$high_pin getNet]] > 0}]
        set wanted [expr {($value >> $bit) & 1}]
        if {$high_used == $wanted} continue
        lassign [expr {$wanted ? [list $low_pin $high_pin] : [list $high_pin $low_pin]}] from to
        set bit_net [$from getNet]
        set spare_net [$to getNet]
        foreach inst [list $high $low] { $inst setDoNotTouch 0 }
        foreach net [list $bit_net $spare_net] { if {$net ne "NULL"} { $net setDoNotTouch 0 } }
        $from disconnect
        $to disconnect
        $to connect $bit_net
        if {$spare_net ne "NULL"} { $from connect $spare_net }
        foreach inst [list $high $low] { $inst setDoNotTouch 1 }
        foreach net [list $bit_net $spare_net] { if {$net ne "NULL"} { $net setDoNotTouch 1 } }
        ::note "revision: $prefix bit $bit set to $wanted, net [::plain [$bit_net getName]] now on [::plain [[$to getInst] getName]]"
    }
}

# PLAN
# The plan is worked out on the netlist as it stands: which nets each change starts from, which repeaters
# and pins move, and which spare takes each new gate and flop.
write_verilog [file join $work_dir start.v]
write_def [file join $work_dir start.def]
exec python3 [file join $flow_dir eco_1_5_plan.py] --netlist [file join $work_dir start.v] \
    --liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --def [file join $work_dir start.def] \
    --tcl [file join $work_dir plan.tcl] > [file join $work_dir plan.log] 2>@1
foreach line [split [string trim [exec cat [file join $work_dir plan.log]]] "\n"] { ::note "plan: $line" }
source [file join $work_dir plan.tcl]

set used_spares {}
foreach step $::eco_plan {
    set kind [lindex $step 0]
    if {$kind eq "connect"} {
        lassign $step kind inst_name pin net_name
        ::wire_pin [::instance $inst_name] $pin [::net $net_name]
        ::note "  move [format %-44s $inst_name/$pin] to $net_name"
    } elseif {$kind eq "rename"} {
        lassign $step kind old new
        set net [::net $old]
        if {![$net rename [::database_name $new]]} { utl::error FLW 977 "Net $old cannot be renamed $new." }
        unset ::nets_by_name($old)
        set ::nets_by_name($new) $net
        ::note "  rename $old to $new"
    } else {
        lassign $step kind role spare_name inputs output
        set inst [::instance $spare_name]
        $inst setDoNotTouch 0
        foreach {pin net_name} $inputs { ::wire_pin $inst $pin [::net $net_name] }
        set out_pin [lindex [lmap mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
            $mterm getName
        }] 0]
        ::wire_pin $inst $out_pin [::new_net $output]
        if {![string match *sdfrbpq* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        lappend used_spares $spare_name
        lassign [$inst getLocation] x y
        ::note [format "  %-16s %-32s (%s) -> %s at (%.1f, %.1f)" $role $spare_name $inputs $output \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set handle [open [file join $work_dir used_spares.txt] w]
foreach name $used_spares { puts $handle $name }
close $handle
::note "patch: [llength $used_spares] spare cells"

# NETS TO ROUTE AGAIN
set max_fanout 8
lassign [::snapshot] insts_after nets_after
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend touched $name }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[::loads $net] > $max_fanout} { utl::error FLW 978 "Net $name has [::loads $net] loads." }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {$insts_after ne $insts_before} { utl::error FLW 979 "The patch changed an instance, its place or its master." }
::note "ECO: 0 instances added, removed, resized or moved; [llength $touched] nets with new pins"
foreach name $touched { ::note "  net [::plain $name]" }

# ROUTES
global_route -end_incremental -congestion_report_file [file join $work_dir congestion_eco.rpt]
set drc_report [file join $work_dir eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
set handle [open $drc_report]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
::note "ECO routing: $drc_count router violations"
global_connect
lassign [::snapshot] insts_routed nets_routed
if {$insts_routed ne $insts_before} { utl::error FLW 980 "Routing changed an instance." }

# AFTER
::eco_parasitics after
set misses [::scene_slacks after]
set patch_pins [lmap name $used_spares { set name [[::instance $name] getName]/* }]
set_mode func
foreach corner {slow fast} {
    set scene after_func_$corner
    set setup [get_property [lindex [find_timing_paths -scene $scene -through [get_pins $patch_pins] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scene $scene -through [get_pins $patch_pins] -path_delay min] 0] slack]
    ::note [format "after, patch paths at %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
}
set limits [::limit_misses after]

::note "after: $misses scenes miss setup or hold, $limits slew or capacitance limits broken"
if {$misses > 0 || $limits > 0} {
    foreach mode {func mbist shift capture} {
        set_mode $mode
        foreach corner {slow fast} {
            with_output_to_variable paths {
                report_checks -scene after_${mode}_$corner -path_delay min_max -fields {slew cap fanout}
                report_check_types -scene after_${mode}_$corner -max_slew -max_capacitance -violators
            }
            ::note $paths
        }
    }
    write_db $::env(ECO_OUTPUT).failed
}
if {$drc_count > 0} { utl::error FLW 981 "ECO routing left $drc_count violations." }
if {$misses > 0 || $limits > 0} { utl::error FLW 982 "The patched layout misses timing or a limit." }
write_db $::env(ECO_OUTPUT)
close $report
