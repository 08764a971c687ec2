{
  "top": "homux",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_forward.sv",
    "rtl/es_ram.sv",
    "rtl/add_capture.sv",
    "rtl/add_pointer.sv",
    "rtl/es_write.sv",
    "rtl/es_lane.sv",
    "rtl/ptr_gen.sv",
    "rtl/frame_gen.sv",
    "rtl/gearbox.sv",
    "rtl/line_out.sv",
    "rtl/spi_regs.sv",
    "rtl/tributary_counters.sv",
    "rtl/mbist.sv",
    "rtl/homux_core.sv",
    "rtl/homux.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.5734, "target_ns": 8.5734},
    {"port": "add_clk", "period_ns": 12.8601, "target_ns": 12.8601},
    {"port": "tx_clk", "period_ns": 12.8601, "target_ns": 12.8601}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "homux_tb",
    "files": ["tb/homux_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=concat",
      "+test=add_reset",
      "+test=core_reset",
      "+test=tx_reset",
      "+test=late_tx",
      "+test=parity",
      "+test=spi",
      "+test=bist",
      "+test=add_reset_concat",
      "+test=upstream_ndf",
      "+test=upstream_ais"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/homux_model.py",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
