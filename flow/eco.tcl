set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sdc_dir [file join [file dirname [info script]] .. constraints]
set work_dir $::env(ECO_DIR)
file mkdir $work_dir

# DESIGN
# The libraries are read without corners, so that only the scenes defined below are timed and repaired.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty $sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# MODES AND CORNERS
# Each mode is timed under its own constraints at both corners. The corners take the max and min RC
# copies of one extraction, as the final reports do.
set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
set slow_libs [lmap lib [get_libs *slow*] {get_name $lib}]
set fast_libs [lmap lib [get_libs *fast*] {get_name $lib}]
set scenes {}
foreach mode {func mbist shift capture} {
    set_mode $mode
    # Releases 1.2 and 1.3 keep the mbist mode that they were laid out with.
    set mode_sdc [expr {$mode eq "mbist" ? "release_1/ldc_mbist.sdc" : "ldc_$mode.sdc"}]
    read_sdc -mode $mode [file join $sdc_dir $mode_sdc]
    if {$mode eq "capture"} { source [file join $flow_dir capture_as_built.tcl] }
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# The extraction is the final reports' own, made by OpenROAD from a DEF of the database at hand.
proc ::eco_parasitics {label} {
    global work_dir platform slow_libs fast_libs scenes
    set nominal [file join $work_dir $label.spef]
    write_def [file join $work_dir $label.def]
    set ::env(FLOW_DEF) [file join $work_dir $label.def]
    set ::env(FLOW_SPEF) $nominal
    exec openroad -exit [file join $::flow_dir extract.tcl] > [file join $work_dir ${label}_extract.log] 2>@1
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set in [open $nominal]
        set out [open [file join $work_dir ${label}_$corner.spef] w]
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
        if {$scaled != 1} { utl::error FLW 990 "$nominal has $scaled C_UNIT lines." }
        read_spef -name ${label}_$corner [file join $work_dir ${label}_$corner.spef]
    }
    foreach mode {func mbist shift capture} {
        foreach corner {slow fast} {
            set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
            define_scene ${label}_${mode}_$corner -mode $mode -liberty $libs -spef ${label}_$corner
        }
    }
    set_mode func
}

set report [open $::env(ECO_REPORT) w]
proc ::note {text} {
    global report
    puts $report $text
    puts $text
}

# Slack of every scene, and the count of ends that miss.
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

proc ::limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# BEFORE
::eco_parasitics before
set misses [::scene_slacks "before"]
set limits [::limit_misses]
::note "before: $misses scenes miss setup or hold, $limits slew or capacitance limits broken"
::note [format "scenes timed: %s" [join [lmap scene [get_scenes] {get_name $scene}] " "]]

# PORT BUFFERS
# Every port meets its own buffer and nothing else but antenna diodes, but a repair can hang a load on
# the port's net beside the buffer (route-21: the second reset stage of clk_reg on rst_reg_n). Such loads go back
# behind the buffer.
proc ::port_strays {} {
    set strays {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set io [$bterm getIoType]
        set buffer ""
        set others {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
            set is_buffer [string match sg13g2_buf_* [[$inst getMaster] getName]]
            if {$io eq "INPUT" && $is_buffer && [string match input* [$inst getName]] && [$iterm isInputSignal]} {
                set buffer $inst
            } elseif {$io eq "OUTPUT" && $is_buffer && [string match output* [$inst getName]] && [$iterm isOutputSignal]} {
                set buffer $inst
            } else {
                lappend others $iterm
            }
        }
        if {$buffer eq "" || ![llength $others]} continue
        foreach iterm $others { lappend strays [list $iterm $buffer $io] }
    }
    return $strays
}
set strays [::port_strays]
::note "before: [llength $strays] loads on port nets beside the port's buffer"

if {$misses == 0 && $limits == 0 && ![llength $strays]} {
    ::note "ECO: nothing to change; the routed database passes unchanged"
    write_db $::env(ECO_OUTPUT)
    close $report
    exit
}

# EDITS
# Every instance and its master, and every net with its pins, so that the changes can be listed.
proc ::snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
        }]]
    }
    return [list $insts $nets]
}

remove_fillers
lassign [::snapshot] insts_before nets_before
global_route -start_incremental

foreach stray $strays {
    lassign $stray iterm buffer io
    set side [expr {$io eq "INPUT" ? "X" : "A"}]
    set target [[$buffer findITerm $side] getNet]
    ::note "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [[$iterm getNet] getName] to [$target getName]"
    $iterm disconnect
    $iterm connect $target
}

# Hold first at both corners of every mode, then what setup lost. The margin only covers the step
# from this extraction to the rerouted one.
repair_timing -hold -hold_margin 0.02 -skip_cell_moves
repair_timing -setup -setup_margin 0.0 -skip_cell_moves
if {$limits > 0} { repair_design }
detailed_placement
check_placement

lassign [::snapshot] insts_after nets_after
set added [lmap name [dict keys $insts_after] { if {[dict exists $insts_before $name]} continue; set name }]
set removed [lmap name [dict keys $insts_before] { if {[dict exists $insts_after $name]} continue; set name }]
set resized 0
set moved 0
dict for {name value} $insts_after {
    if {![dict exists $insts_before $name]} continue
    lassign [dict get $insts_before $name] master location
    if {$master ne [lindex $value 0]} { incr resized }
    if {$location ne [lindex $value 1]} { incr moved }
}
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend touched $name }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
::note [format "ECO: %d instances added, %d removed, %d resized, %d moved; %d nets rerouted" \
    [llength $added] [llength $removed] $resized $moved [llength $touched]]
foreach name [lrange $added 0 49] { ::note "  added $name ([lindex [dict get $insts_after $name] 0])" }

# ROUTES
global_route -end_incremental -congestion_report_file [file join $work_dir congestion_eco.rpt]
set drc_report [file join $work_dir eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
set handle [open $drc_report]
set drc_count [regexp -all -line {^violation type} [read $handle]]
close $handle
::note "ECO routing: $drc_count router violations"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
::eco_parasitics after
set misses [::scene_slacks "after"]
set limits [::limit_misses]
::note "after: $misses scenes miss setup or hold, $limits slew or capacitance limits broken"
set strays [::port_strays]
::note "after: [llength $strays] loads on port nets beside the port's buffer"
if {[llength $strays]} { utl::error FLW 992 "Loads are still on port nets beside their buffers." }
if {$drc_count > 0} { utl::error FLW 991 "ECO routing left $drc_count violations." }
write_db $::env(ECO_OUTPUT)
close $report
