set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# INPUTS
foreach name {FLOW_DB FLOW_SPEF LDC_SDC POWER_ACTIVITY POWER_SCOPE POWER_BEGIN_PS POWER_END_PS POWER_TSV POWER_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 1100 "$name is not set." }
}
foreach name {FLOW_DB FLOW_SPEF LDC_SDC POWER_ACTIVITY} {
    if {![file readable $::env($name)]} { utl::error FLW 1101 "No file $::env($name) ($name)." }
}
foreach master $macro_masters {
    if {![file readable $sram/${master}_typ_1p20V_25C.lib]} { utl::error FLW 1101 "No file $sram/${master}_typ_1p20V_25C.lib." }
}

# DESIGN
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $sram/${master}_typ_1p20V_25C.lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(LDC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# WINDOW
# read_vcd takes its window in the dump's own time steps, so the window in ps is converted with the
# dump's timescale.
set handle [open $::env(POWER_ACTIVITY)]
set header ""
while {[gets $handle line] >= 0} {
    append header " " $line
    if {[string match {*$enddefinitions*} $line]} { break }
}
close $handle
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
    utl::error FLW 1102 "No timescale in the header of $::env(POWER_ACTIVITY)."
}
set step_ps [expr {$step * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3} $unit]}]
set begin [expr {round($::env(POWER_BEGIN_PS) / $step_ps)}]
set end [expr {round($::env(POWER_END_PS) / $step_ps)}]
if {$end <= $begin} { utl::error FLW 1103 "The window ends at $end, not after its start at $begin." }
utl::info FLW 1104 "Window $begin to $end steps of $step $unit in $::env(POWER_ACTIVITY)."

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $begin -end_time $end $::env(POWER_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    utl::error FLW 1105 "No annotation counts in the activity report."
}
if {$annotated == 0 || $unannotated != 0} {
    utl::error FLW 1106 "$annotated pins annotated from the dump and $unannotated left without activity."
}

# GROUPS
with_output_to_variable power_text {report_power -digits 5}
puts $power_text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text]} {
    utl::error FLW 1107 "No total line in the power report."
}

# INSTANCES
# The kind comes from the Liberty cell, kept per master because there are over half a million fillers.
set scene [lindex [sta::corners] 0]
set table [open $::env(POWER_TSV) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w kind} \t]
set pins [open $::env(POWER_PINS) w]
puts $pins [join {instance pin direction net register_clock clock_pin clocks density duty origin} \t]
set kinds {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} { utl::error FLW 1108 "$name ($cell) has no Liberty cell." }
    if {![dict exists $kinds $cell]} {
        set lib_cell [get_lib_cells -quiet */$cell]
        if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
            set kind macro
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set kind clock_gate
        } elseif {[get_property $lib_cell is_sequential]} {
            set kind sequential
        } elseif {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } else {
            set kind other
        }
        dict set kinds $cell $kind
    }
    puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene] [dict get $kinds $cell]] \t]

    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} { continue }
        set net [$pin net]
        set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [get_full_name $net]]}]
        lassign [get_property $pin activity] density duty origin
        puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] $net_name \
            [get_property $pin is_register_clock] [get_property $pin is_clock] [llength [get_property $pin clocks]] \
            $density $duty $origin] \t]
    }
}
close $table
close $pins
utl::info FLW 1109 "Wrote $::env(POWER_TSV) and $::env(POWER_PINS)."
