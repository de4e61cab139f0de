{
  "top": "efov",
  "files": [
    "rtl/efov_sync.sv",
    "rtl/efov_reset_sync.sv",
    "rtl/efov_clock_gate.sv",
    "rtl/efov_sram_512x64.sv",
    "rtl/efov_sram_1024x64.sv",
    "rtl/efov_bridge.sv",
    "rtl/efov_regs.sv",
    "rtl/efov_ctrl.sv",
    "rtl/efov_input.sv",
    "rtl/efov_search_element.sv",
    "rtl/efov_search_row.sv",
    "rtl/efov_search_compare.sv",
    "rtl/efov_search.sv",
    "rtl/efov_fit_multiplier.sv",
    "rtl/efov_fit_divider.sv",
    "rtl/efov_fit.sv",
    "rtl/efov_warp_rows.sv",
    "rtl/efov_warp_crossbar.sv",
    "rtl/efov_warp_blend.sv",
    "rtl/efov_warp.sv",
    "rtl/efov_mosaic.sv",
    "rtl/efov_mbist.sv",
    "rtl/efov_mbist_channel.sv",
    "rtl/efov_frame_store.sv",
    "rtl/efov_kernel_store.sv",
    "rtl/efov_mosaic_store.sv",
    "rtl/efov.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "reg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "efov_tb",
    "files": ["tb/efov_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=limits",
      "+test=stall",
      "+test=collide",
      "+test=irq",
      "+test=resets",
      "+test=irq_enable",
      "+test=fit_irq",
      "+test=input_irq",
      "+test=self_test",
      "+test=self_test_meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efov_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/efov_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
