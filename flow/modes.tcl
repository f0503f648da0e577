# Every mode is read into a timing mode of its own, with a scene at each corner, so that one repair sees
# all four under their own constraints alone. Func comes first and takes the flow's scenes, and it stays
# the mode of the stages that follow.
set ::clock_tree_built 1
set ::ldc_modes_script [info script]
set sdc_dir [file dirname $::env(LDC_FLOW_SDC)]
read_sdc -mode func [file join $sdc_dir ldc_func.sdc]
set_mode func
set_propagated_clock [all_clocks]
set slow_libs [lmap lib [get_libs *slow*] {get_name $lib}]
set fast_libs [lmap lib [get_libs *fast*] {get_name $lib}]
# Releases 1.2 and 1.3 keep the mbist mode that they were laid out with. The routed repair of release 2.0
# and LDC16 also runs this file, and their flow names its own hooks (LDC_HOOKS) elsewhere.
set own_hooks [expr {[info exists ::env(LDC_HOOKS)]
    && [file normalize $::env(LDC_HOOKS)] ne [file normalize [file dirname $::ldc_modes_script]]}]
set mbist_sdc [expr {$own_hooks ? "ldc_mbist.sdc" : "release_1/ldc_mbist.sdc"}]
foreach mode {shift capture mbist} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    set mode_sdc [expr {$mode eq "mbist" ? $mbist_sdc : "ldc_$mode.sdc"}]
    read_sdc -mode $mode [file join $sdc_dir $mode_sdc]
    if {$mode eq "capture"} { source [file join [file dirname $::ldc_modes_script] capture_as_built.tcl] }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

proc ::mode_slacks {label} {
    foreach scene [get_scenes] {
        utl::info FLW 970 [format "%s, scene %s: setup %.3f ns, hold %.3f ns." $label [get_name $scene] \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
