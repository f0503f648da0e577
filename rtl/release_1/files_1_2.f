rtl/release_1/ldc_pkg.sv
rtl/release_1/ldc_release_1_2.sv
rtl/release_1/ldc_sync.sv
rtl/release_1/ldc_reset_sync.sv
rtl/release_1/ldc_clock_gate.sv
rtl/release_1/ldc_revision.sv
rtl/release_1/ldc_sram_2p.sv
rtl/release_1/ldc_sram_1p.sv
rtl/release_1/ldc_mbist_collar.sv
rtl/release_1/ldc_front_end.sv
rtl/release_1/ldc_demapper.sv
rtl/release_1/ldc_delay_buffer.sv
rtl/release_1/ldc_read_sequencer.sv
rtl/release_1/ldc_interpolator.sv
rtl/release_1/ldc_remapper.sv
rtl/release_1/ldc_hitless.sv
rtl/release_1/ldc_port.sv
rtl/release_1/ldc_cycle_counter.sv
rtl/release_1/ldc_east_timing.sv
rtl/release_1/ldc_delay_calc.sv
rtl/release_1/ldc_regfile.sv
rtl/release_1/ldc_reg_if.sv
rtl/release_1/ldc_mbist_engine_2p.sv
rtl/release_1/ldc_mbist_engine_1p.sv
rtl/release_1/ldc_mbist.sv
rtl/release_1/ldc_tap.sv
rtl/release_1/ldc_test_ctrl.sv
rtl/release_1/ldc_top.sv
