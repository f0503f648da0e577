# RESETS
set reset_ports [get_ports {rst_core_n rst_reg_n trst_n}]
set reset_bound [expr {$ldc_mode in {func mbist} ? $core_period : 20.0}]
# The reset ports are asynchronous to every clock and are released through synchronisers, so only the
# assertion is bounded. A reset lasts at least two cycles of its clock, so the assertion must reach every
# flop of the domain within one core period, or half the scan period where the synchronisers are bypassed.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
# Removal is not checked against an asynchronous port, because the synchroniser owns the release.
set_false_path -hold -from $reset_ports

if {$ldc_mode in {func mbist}} {
    # REGISTER PORT AND CORE
    # The request and acknowledge pass two-flop synchronisers, and address, write data and read data are
    # held until the synchronised handshake samples them. One period of the capturing clock bounds their skew.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
    # Read data and acknowledge into the register port clock, bounded by that clock's period as above.
    set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
    # Hold has no meaning between asynchronous clocks, so the bound above carries the crossing alone.
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
    # Hold has no meaning between asynchronous clocks, so the bound above carries the crossing alone.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

    # TAP AND CORE
    # MBIST run is synchronised into clk_core, and the status that the TAP captures is qualified by the
    # synchronised done. One period of the capturing clock bounds each crossing.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
    # MBIST status and done into tck, bounded by the tck period as above.
    set_max_delay $tck_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
    # Hold has no meaning between asynchronous clocks, so the bound above carries the crossing alone.
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
    # Hold has no meaning between asynchronous clocks, so the bound above carries the crossing alone.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
}
