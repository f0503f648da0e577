# Arguments: netlist, SDC file, file list, stage folder, report folder
lassign $argv netlist sdc_file file_list stage_dir report_dir

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Every flop maps to a cell with Q alone, so the scan swap after the floorplan has one target.
# Scan flops, latch-based gates and probe cells are left to the flow and to the RTL's own instances.
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
              sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_lgcp_1 sg13g2_sighold}
set_thread_count 8

# Tied macro pins share one buffer per eight behind each tie cell, so the tie repair of the layout
# adds one tie cell per buffer rather than one per pin.
set_tie_cells -group 8

# REGISTERS
# Registers keep their names, polarity and count, so the outline sized from this netlist holds
# and the register check and the equivalence job can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $list
read_rtl -top ldc_top {*}$files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells {u_test.u_test_mode_buf u_mbist.u_active_buf}]
# The revision ties stay as drawn, both cells of each pair, and their nets reach the logic that reads them.
set_dont_touch [get_cells {u_regs.u_revision.* u_tap.u_version.*}]

# BUILD
synthesize -stages $stage_dir
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist $netlist
