# The scan pins and lockup latches carry scan data alone, and scan_en is held low in the functional
# modes, so their paths are left to the scan modes.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set_false_path -through [get_pins scan_lockup_*/Q]
