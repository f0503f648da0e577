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
    puts $text
}

# MODES AND CORNERS
# The constraints time the ports against the built tree.
set ::clock_tree_built 1
set slow_libs [lmap lib [get_libs *slow*] {get_name $lib}]
set fast_libs [lmap lib [get_libs *fast*] {get_name $lib}]
foreach mode {func mbist shift capture} {
    set_mode $mode
    # Releases 1.2 and 1.3 keep the mbist mode that they were laid out with.
    set mode_sdc [expr {$mode eq "mbist" ? "release_1/ldc_mbist.sdc" : "ldc_$mode.sdc"}]
    read_sdc -mode $mode [file join $sdc_dir $mode_sdc]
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
        if {$scaled != 1} { utl::error FLW 980 "$nominal has $scaled C_UNIT lines." }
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

# Worst slack through the patch at each corner, in functional mode.
proc ::patch_slacks {label pins} {
    set_mode func
    foreach corner {slow fast} {
        set scene ${label}_func_$corner
        set setup [get_property [lindex [find_timing_paths -scene $scene -through [get_pins $pins] -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -scene $scene -through [get_pins $pins] -path_delay min] 0] slack]
        ::note [format "%s, patch paths at %s: setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
    }
}

proc ::limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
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
::note "before: [::limit_misses] slew or capacitance limits broken"
lassign [::snapshot] insts_before nets_before
global_route -start_incremental

# NAMES
# Register names from the database carry escaped brackets.
proc ::plain {name} { return [string map {\\ ""} $name] }
array set registers {}
foreach inst [$block getInsts] {
    set name [::plain [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base]} { set registers($base) $inst }
}
proc ::register {name} {
    if {![info exists ::registers($name)]} { utl::error FLW 981 "No register $name in the database." }
    return $::registers($name)
}
proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc ::loads {net} {
    return [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
}
proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set max_fanout 8

# REVISION
# The release's revision and IDCODE version are read from its package. Each bit that changes moves its
# net from one tie of the pair to the other; the other tie takes the spare net.
proc ::release_value {name} {
    set handle [open $::env(ECO_RELEASE)]
    set text [read $handle]
    close $handle
    if {![regexp "$name = (\\d+)'h(\[0-9A-Fa-f_\]+);" $text -> width value]} {
        utl::error FLW 983 "No $name in $::env(ECO_RELEASE)."
    }
    return [list $width [expr {"0x[string map {_ ""} $value]"}]]
}

set revision_changes {}
foreach {prefix constant} {u_regs.u_revision REVISION u_tap.u_version IDCODE_VERSION} {
    lassign [::release_value $constant] width value
    for {set bit 0} {$bit < $width} {incr bit} {
        set high [$block findInst "$prefix.g_bit\\\[$bit\\\].u_high"]
        set low [$block findInst "$prefix.g_bit\\\[$bit\\\].u_low"]
        if {$high eq "NULL" || $low eq "NULL"} { utl::error FLW 984 "No tie pair for $prefix bit $bit." }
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
        lappend revision_changes [list "$prefix bit $bit" $wanted [::plain [$bit_net getName]] \
            [::plain [[$to getInst] getName]]]
    }
}
foreach change $revision_changes {
    lassign $change label wanted net tie
    ::note "revision: $label set to $wanted, net $net now on $tie"
}

# SPARES
# A patch gate takes the free spare of its kind nearest to where its inputs and outputs are. Its inputs
# leave the group's tie, and unused inputs stay tied.
set ::used_spares {}
proc ::take_spare {master target} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $::used_spares $inst] >= 0} continue
        set cost [::distance [::centre $inst] $target]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
    }
    if {$best eq ""} { utl::error FLW 985 "No free spare $master is left." }
    set inst [lindex $best 1]
    lappend ::used_spares $inst
    $inst setDoNotTouch 0
    return $inst
}
proc ::wire_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}
proc ::new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { utl::error FLW 986 "Net $name exists already." }
    return $net
}

set patch_log {}
proc ::place_gate {name master inputs output target} {
    set inst [::take_spare $master $target]
    set pins [dict get {
        sg13g2_nand2_1 {A B Y} sg13g2_nor2_1 {A B Y} sg13g2_inv_1 {A Y} sg13g2_buf_4 {A X}
        sg13g2_mux2_1 {A0 S X}
    } $master]
    foreach pin [lrange $pins 0 end-1] net $inputs { ::wire_pin $inst $pin $net }
    ::wire_pin $inst [lindex $pins end] $output
    lappend ::patch_log [list $name [::plain [$inst getName]] $master [lmap net $inputs {::plain [$net getName]}] \
        [::plain [$output getName]] [lmap value [::centre $inst] {expr {$value / double($::dbu)}}]]
    return $inst
}

# LOCK LOSS CLEAR
# clear[n] = core_start & core_we & (core_addr[15:6] == 10'h004) & (core_addr[5:0] == {n, 4'h0}), the
# register write into port n's PORT_STATUS. The read and write decoders already compute the write into
# the port registers and each port's offset 0, so nets with these functions are looked up by evaluating
# the decoders on every combination of the registers that feed them. A spare mux whose low input stays
# tied is the AND of the two, a spare buffer near each port's counter drives its eight selects, and each
# lock_losses bit gets a spare mux between its old next state and the tied-low input.
write_verilog [file join $work_dir start.v]
exec python3 [file join $flow_dir eco_nets.py] --netlist [file join $work_dir start.v] \
    --liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --tcl [file join $work_dir eco_nets.tcl] \
    > [file join $work_dir eco_nets.log] 2>@1
source [file join $work_dir eco_nets.tcl]
array set nets_by_name {}
foreach net [$block getNets] { set nets_by_name([::plain [$net getName]]) $net }

# A net of the wanted function, true polarity, with room for one more load, nearest the target.
proc ::found_net {target location} {
    if {![info exists ::eco_net($target)]} {
        utl::error FLW 992 "No net of the base computes $target; the patch expects one."
    }
    set best ""
    foreach candidate $::eco_net($target) {
        lassign $candidate name polarity
        if {$polarity != 1} continue
        set net $::nets_by_name($name)
        if {[::loads $net] + 1 > $::max_fanout} continue
        set cost [::distance [::centre [[::driver $net] getInst]] $location]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {$best ne ""} { return [lindex $best 1] }

    # A full net gets a spare buffer beside its driver, which takes over the load nearest to it.
    lassign [lindex $::eco_net($target) 0] name polarity
    set net $::nets_by_name($name)
    set driver [[::driver $net] getInst]
    set copy [::new_net "eco_1_3_${target}_copy"]
    set buffer [::take_spare sg13g2_buf_4 [::centre $driver]]
    set moved ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cost [::distance [::centre [$iterm getInst]] [::centre $buffer]]
        if {$moved eq "" || $cost < [lindex $moved 0]} { set moved [list $cost $iterm] }
    }
    set moved [lindex $moved 1]
    ::note "split: [::plain [[$moved getInst] getName]]/[[$moved getMTerm] getName] moves from [::plain $name] to the copy"
    $moved disconnect
    $moved connect $copy
    ::wire_pin $buffer A $net
    ::wire_pin $buffer X $copy
    lappend ::patch_log [list ${target}_copy [::plain [$buffer getName]] sg13g2_buf_4 [list [::plain $name]] \
        [::plain [$copy getName]] [lmap value [::centre $buffer] {expr {$value / double($::dbu)}}]]
    lappend ::eco_net($target) [list [::plain [$copy getName]] 1]
    set ::nets_by_name([::plain [$copy getName]]) $copy
    return $copy
}

# Spare muxes go to the counter bits, nearest pairs first.
set flops {}
foreach port {0 1 2 3} {
    foreach bit {0 1 2 3 4 5 6 7} {
        lappend flops [list $port $bit [::register "u_port\[$port\].u_lane.u_front.lock_losses\[$bit\]"]]
    }
}
set free_muxes {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
        lappend free_muxes $inst
    }
}
set pairs {}
foreach flop $flops {
    foreach mux $free_muxes {
        lappend pairs [list [::distance [::centre [lindex $flop 2]] [::centre $mux]] $flop $mux]
    }
}
array set mux_of {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost flop mux
    set key [lindex $flop 0],[lindex $flop 1]
    if {[info exists mux_of($key)] || [lsearch -exact $::used_spares $mux] >= 0} continue
    set mux_of($key) $mux
    lappend ::used_spares $mux
}
if {[array size mux_of] != 32} { utl::error FLW 994 "Only [array size mux_of] spare muxes for 32 counter bits." }

# One clear per port, each from the two decoder nets through a spare mux and a spare buffer.
proc ::wire_mux {name inst inputs output} {
    $inst setDoNotTouch 0
    foreach pin {A0 S} net $inputs { ::wire_pin $inst $pin $net }
    ::wire_pin $inst X $output
    lappend ::patch_log [list $name [::plain [$inst getName]] sg13g2_mux2_1 [lmap net $inputs {::plain [$net getName]}] \
        [::plain [$output getName]] [lmap value [::centre $inst] {expr {$value / double($::dbu)}}]]
}
set mux_pins {}
foreach port {0 1 2 3} {
    set xs 0
    set ys 0
    foreach bit {0 1 2 3 4 5 6 7} {
        lassign [::centre $mux_of($port,$bit)] x y
        incr xs $x
        incr ys $y
    }
    set counter [list [expr {$xs / 8}] [expr {$ys / 8}]]
    set offset [::found_net offset0_select$port $counter]
    set write [::found_net write_port [::centre [[::driver $offset] getInst]]]
    set source [::centre [[::driver $offset] getInst]]
    set clear [::new_net "eco_1_3_clear$port"]
    set and [::take_spare sg13g2_mux2_1 $source]
    ::wire_pin $and S $write
    ::wire_pin $and A1 $offset
    ::wire_pin $and X $clear
    lappend patch_log [list clear$port [::plain [$and getName]] sg13g2_mux2_1 \
        [list [::plain [$write getName]] [::plain [$offset getName]]] [::plain [$clear getName]] \
        [lmap value [::centre $and] {expr {$value / double($dbu)}}]]
    set driven [::new_net "eco_1_3_clear${port}_buf"]
    ::place_gate clear${port}_buf sg13g2_buf_4 [list $clear] $driven $counter
    foreach bit {0 1 2 3 4 5 6 7} {
        set flop [::register "u_port\[$port\].u_lane.u_front.lock_losses\[$bit\]"]
        set d_pin [$flop findITerm D]
        set next [$d_pin getNet]
        set patched [::new_net "eco_1_3_lock_losses${port}_$bit"]
        $d_pin disconnect
        $d_pin connect $patched
        ::wire_mux "lock_losses${port}_$bit" $mux_of($port,$bit) [list $next $driven] $patched
        lappend mux_pins [$mux_of($port,$bit) getName]/X
    }
}
foreach inst $::used_spares { $inst setDoNotTouch 1 }

# The patch as placed
set handle [open [file join $work_dir used_spares.txt] w]
foreach entry $patch_log { puts $handle [lindex $entry 1] }
close $handle
::note "patch: [llength $patch_log] spare gates"
foreach entry $patch_log {
    lassign $entry name spare master inputs output location
    ::note [format "  %-18s %-44s %-16s (%s) -> %s at (%.1f, %.1f)" $name $spare $master [join $inputs ", "] \
        $output {*}$location]
}

# NETS TO ROUTE AGAIN
lassign [::snapshot] insts_after nets_after
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend touched $name }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[::loads $net] > $max_fanout} { utl::error FLW 987 "Net $name has [::loads $net] loads." }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {$insts_after ne $insts_before} { utl::error FLW 988 "The patch changed an instance, its place or its master." }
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
if {$insts_routed ne $insts_before} { utl::error FLW 989 "Routing changed an instance." }

# AFTER
::eco_parasitics after
set misses [::scene_slacks after]
::patch_slacks after $mux_pins
set limits [::limit_misses]
::note "after: $misses scenes miss setup or hold, $limits slew or capacitance limits broken"
if {$misses > 0 || $limits > 0} {
    set_mode func
    foreach corner {slow fast} {
        with_output_to_variable paths {
            report_checks -scene after_func_$corner -through [get_pins $mux_pins] -path_delay min_max \
                -fields {slew cap fanout}
            report_check_types -scene after_func_$corner -max_slew -max_capacitance -violators
        }
        ::note $paths
    }
    write_db $::env(ECO_OUTPUT).failed
}
if {$drc_count > 0} { utl::error FLW 990 "ECO routing left $drc_count violations." }
if {$misses > 0 || $limits > 0} { utl::error FLW 991 "The patched layout misses timing or a limit." }
write_db $::env(ECO_OUTPUT)
close $report
