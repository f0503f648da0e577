# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cmb*}]

source /opt/signoff/sdc.tcl

# WEST STREAMS
set west_inputs [get_ports {rx* txhf*}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.7 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# EAST STREAMS
set east_outputs [get_ports {cmb*}]
set_output_delay {*}$core_outside -max 4.1 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_budget [expr {0.40 * [get_property [get_clocks clk_reg] period]}]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# TAP AND SCAN
# The TAP pins are timed against tck in every mode. The scan enable takes the same budget; only the capture
# mode times it, since func and mbist hold it low and shift holds it high by case analysis.
set test_inputs [get_ports {tms tdi scan_en}]
set test_outputs [get_ports {tdo tdo_en}]
set tck_budget [expr {0.40 * [get_property [get_clocks tck] period]}]
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max $tck_budget $test_inputs
set_input_delay {*}$tck_outside -min 0.0 $test_inputs
set_output_delay {*}$tck_outside -max $tck_budget $test_outputs
set_output_delay {*}$tck_outside -min 0.0 $test_outputs

# The chains start and end on clk_core flops, so the chain ports are timed against clk_core in every mode.
# In the scan modes one source drives all three clock ports, so this is also the tester's clock there.
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set chain_budget [expr {0.40 * [get_property [get_clocks clk_core] period]}]
set chain_outside [at_mean_arrival clk_core]
set_input_delay {*}$chain_outside -max $chain_budget $chain_inputs
set_input_delay {*}$chain_outside -min 0.0 $chain_inputs
set_output_delay {*}$chain_outside -max $chain_budget $chain_outputs
set_output_delay {*}$chain_outside -min 0.0 $chain_outputs
