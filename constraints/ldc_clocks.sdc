# CLOCKS
if {$ldc_mode in {func mbist}} {
    set core_period 8.138
    set reg_period 20.0
    set tck_period 40.0
    set core_setup 0.245
    set reg_setup 0.6
    set tck_setup 1.2
} else {
    # The tester drives all three clock ports from one 25 MHz source in scan, so the clocks are timed together.
    set core_period 40.0
    set reg_period 40.0
    set tck_period 40.0
    set core_setup 1.2
    set reg_setup 1.2
    set tck_setup 1.2
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
create_clock -name tck -period $tck_period [get_ports tck]

# UNCERTAINTY
# Setup takes 3% of each period, rounded up to the picosecond (0.245 ns at 8.138 ns).
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -setup $reg_setup [get_clocks clk_reg]
set_clock_uncertainty -setup $tck_setup [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg tck}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]
