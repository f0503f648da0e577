set ldc_mode capture
source constraints/ldc_clocks.sdc

# MODE
# Scan modes run with test_mode high, which bypasses the reset synchronisers.
set_case_analysis 1 [get_pins u_test.u_test_mode_buf/X]
# The scan enable is not held here. The tester drops scan_en between the last shift edge and the capture
# edge, so the pin's path to every scan flop's enable and every clock gate's test enable must settle within
# one scan cycle: it is launched by the scan clock with the 40% input budget of the TAP and scan pins
# (ports constraints) and captured by the capture edge. Capture is the mode that times it because shift
# holds scan_en high by case analysis, and func and mbist hold it low, as the chip's pin does there.
# With scan_en free, the functional paths, the clock gate enables and the shift paths are all timed here.

source constraints/ldc_ports.sdc
source constraints/ldc_crossings.sdc
