rtl/ldc_pkg.sv
rtl/release/ldc_release_16.sv
rtl/ldc_sync.sv
rtl/ldc_reset_sync.sv
rtl/ldc_clock_gate.sv
rtl/ldc_revision.sv
rtl/ldc_sram_2p.sv
rtl/ldc_sram_1p.sv
rtl/ldc_mbist_collar.sv
rtl/ldc_front_end.sv
rtl/ldc_demapper.sv
rtl/ldc_delay_buffer.sv
rtl/ldc_read_sequencer.sv
rtl/ldc_interpolator.sv
rtl/ldc_remapper.sv
rtl/ldc_hitless.sv
rtl/ldc_port.sv
rtl/ldc_cycle_counter.sv
rtl/ldc_east_timing.sv
rtl/ldc_delay_calc.sv
rtl/ldc_regfile.sv
rtl/ldc_reg_if.sv
rtl/ldc_mbist_engine_2p.sv
rtl/ldc_mbist_engine_1p.sv
rtl/ldc_mbist.sv
rtl/ldc_tap.sv
rtl/ldc_test_ctrl.sv
rtl/ldc_top.sv
