set ldc_mode shift
source constraints/ldc_clocks.sdc

# MODE
# Scan modes run with test_mode high, which bypasses the reset synchronisers.
set_case_analysis 1 [get_pins u_test.u_test_mode_buf/X]
# Shift holds the scan enable high, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/ldc_ports.sdc
source constraints/ldc_crossings.sdc
