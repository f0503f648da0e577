set ldc_mode func
source constraints/ldc_clocks.sdc

# MODE
# MBIST is idle and the test control register is clear in functional operation.
set_case_analysis 0 [get_pins u_mbist.u_active_buf/X]
# Functional operation runs with test_mode low, which selects the synchronised resets.
set_case_analysis 0 [get_pins u_test.u_test_mode_buf/X]
# The scan enable is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc_ports.sdc
source constraints/ldc_crossings.sdc
