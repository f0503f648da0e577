{
  "top": "ldc_top",
  "files": [
    "rtl/ldc_pkg.sv",
    "rtl/release/ldc_release_2_0.sv",
    "rtl/ldc_sync.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_revision.sv",
    "rtl/ldc_sram_2p.sv",
    "rtl/ldc_sram_1p.sv",
    "rtl/ldc_mbist_collar.sv",
    "rtl/ldc_front_end.sv",
    "rtl/ldc_demapper.sv",
    "rtl/ldc_delay_buffer.sv",
    "rtl/ldc_read_sequencer.sv",
    "rtl/ldc_interpolator.sv",
    "rtl/ldc_remapper.sv",
    "rtl/ldc_hitless.sv",
    "rtl/ldc_port.sv",
    "rtl/ldc_cycle_counter.sv",
    "rtl/ldc_east_timing.sv",
    "rtl/ldc_delay_calc.sv",
    "rtl/ldc_regfile.sv",
    "rtl/ldc_reg_if.sv",
    "rtl/ldc_mbist_engine_2p.sv",
    "rtl/ldc_mbist_engine_1p.sv",
    "rtl/ldc_mbist.sv",
    "rtl/ldc_tap.sv",
    "rtl/ldc_test_ctrl.sv",
    "rtl/ldc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldc_tb",
    "files": [
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=long_t14",
      "+test=limits",
      "+test=swap",
      "+test=core_reset",
      "+test=reg_reset +then=reg_withdraw",
      "+test=all_resets",
      "+test=relock",
      "+test=mbist",
      "+test=tap",
      "+test=first_access +then=east_edges"
    ],
    "defines": {
      "LDC_EXPECT_ID": "4C440200",
      "LDC_EXPECT_IDCODE_VERSION": "3",
      "LDC_CHECK_LOSS_CLEAR": "1",
      "LDC_CONTAINERS": "12",
      "LDC_EXPECT_IDCODE_PART": "4C44"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ldc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
