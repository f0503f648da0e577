# Nets of a DEF (FLOW_DEF) whose extraction leaves some of their pins outside the wiring's resistor
# network, listed one a line in FLOW_OPEN_NETS. The extraction is the final reports' own. Such a net is
# drawn connected, but its wiring lists a path before the one it branches from.
source [file join [file dirname [info script]] handoff_corner.tcl]
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach library [corner_libraries slow] { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $::env(FLOW_DEF)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(FLOW_OPEN_NETS).spef
write_spef $spef
read_spef $spef
file delete $spef

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set partial {}
set in_partial 0
set counted ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> counted]} {
        set in_partial 1
    } elseif {[regexp {^Found} $line]} {
        set in_partial 0
    } elseif {$in_partial && [regexp {^ (\S+)$} $line -> driver]} {
        # Drivers are indented by one space, and each is followed by its loads, indented by two.
        lappend partial $driver
    }
}
if {$counted eq "" || [llength $partial] != $counted} {
    error "parasitic annotation report not read: [string range $annotation 0 400]"
}
set nets [lsort -unique [lmap pin $partial { get_full_name [get_nets -of_objects [get_pins $pin]] }]]
set out [open $::env(FLOW_OPEN_NETS) w]
foreach net $nets { puts $out $net }
close $out
puts "open extraction: [llength $nets] nets with pins outside their resistor network"
