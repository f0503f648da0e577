set ldc_mode mbist
source constraints/ldc_clocks.sdc

# MODE
# Releases 1.2 and 1.3 were laid out and signed off with this mode. MBIST owns the macros in it, so only
# the BIST side of each macro is timed as active, and the enable's start and stop are timed only in capture.
set_case_analysis 1 [get_pins u_mbist.u_active_buf/X]
# MBIST runs at speed with test_mode low.
set_case_analysis 0 [get_pins u_test.u_test_mode_buf/X]
# The scan enable is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc_ports.sdc
source constraints/ldc_crossings.sdc
