set ldc_mode mbist
source constraints/ldc_clocks.sdc

# MODE
# The MBIST enable (u_mbist.u_active_buf/X) is left free. MBIST starts and stops with clk_core at speed in
# mid-traffic, so the paths from u_mbist.active to the macros' MEN, the hitless controller, the map decode
# and the read sequencer are single-cycle paths at 8.138 ns, timed here alongside the BIST paths.
# MBIST runs at speed with test_mode low.
set_case_analysis 0 [get_pins u_test.u_test_mode_buf/X]
# The scan enable is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc_ports.sdc
source constraints/ldc_crossings.sdc
