rtl/ldc_pkg.sv
rtl/ldc_clock_gate.sv
rtl/ldc_mbist_collar.sv
rtl/ldc_sram_1p.sv
rtl/ldc_hitless.sv
