{
  "top": "kolyma_dba",
  "files": [
    "rtl/kd_pkg.sv",
    "rtl/kd_sync.sv",
    "rtl/kd_reset_sync.sv",
    "rtl/kd_clock_mux.sv",
    "rtl/kd_clock_gate.sv",
    "rtl/kd_async_fifo.sv",
    "rtl/kd_mbist_collar.sv",
    "rtl/kd_sram_256x32.sv",
    "rtl/kd_sram_256x64.sv",
    "rtl/kd_sram_512x64.sv",
    "rtl/kd_mbist_ctrl.sv",
    "rtl/kd_tap.sv",
    "rtl/kd_ring_node.sv",
    "rtl/kd_config_regs.sv",
    "rtl/kd_report_ingest.sv",
    "rtl/kd_tenant_context.sv",
    "rtl/kd_overhead_stage.sv",
    "rtl/kd_merge_arbiter.sv",
    "rtl/kd_map_builder.sv",
    "rtl/kolyma_dba.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8, "target_ns": 8},
    {"port": "ring_clk", "period_ns": 32, "target_ns": 32},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kolyma_dba_tb",
    "files": ["tb/kd_model.sv", "tb/kolyma_dba_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_minimum +seed=3",
      "+test=ring_tables",
      "+test=tap_mbist",
      "+test=backpressure",
      "+test=early_sync",
      "+test=all_rejected",
      "+test=reoffer",
      "+test=fairness_poll",
      "+test=between_walks",
      "+test=burst_continuation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_map_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
