set ldc_mode capture
source constraints/ldc_clocks.sdc

# MODE
# Scan modes run with test_mode high, which bypasses the reset synchronisers.
set_case_analysis 1 [get_pins u_test.u_test_mode_buf/X]
# Capture holds the scan enable low, so the functional paths and each clock gate enable are timed.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc_ports.sdc
source constraints/ldc_crossings.sdc
