{
  "top": "mcp",
  "files": [
    "rtl/mcp_pkg.sv",
    "rtl/mcp_sync.sv",
    "rtl/mcp_reset_sync.sv",
    "rtl/mcp_clock_gate.sv",
    "rtl/mcp_sram_64x256.sv",
    "rtl/mcp_input.sv",
    "rtl/mcp_slot_control.sv",
    "rtl/mcp_view_shadow.sv",
    "rtl/mcp_view_banks.sv",
    "rtl/mcp_view_state.sv",
    "rtl/mcp_cluster_subtract.sv",
    "rtl/mcp_cluster_multiplier.sv",
    "rtl/mcp_cluster_align.sv",
    "rtl/mcp_cluster_compress.sv",
    "rtl/mcp_cluster_lza.sv",
    "rtl/mcp_cluster_normalize.sv",
    "rtl/mcp_cluster_round.sv",
    "rtl/mcp_cluster_compare.sv",
    "rtl/mcp_cluster_cull.sv",
    "rtl/mcp_triangle_fetch.sv",
    "rtl/mcp_lane.sv",
    "rtl/mcp_compact_renumber.sv",
    "rtl/mcp_compact_packer.sv",
    "rtl/mcp_compact.sv",
    "rtl/mcp_vertex_out.sv",
    "rtl/mcp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mcp_tb",
    "files": [
      "tb/mcp_tb_pkg.sv",
      "tb/mcp_tb_scoreboard.sv",
      "tb/mcp_tb_apb_master.sv",
      "tb/mcp_tb_stream_check.sv",
      "tb/mcp_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=malformed",
      "+test=lane_corners",
      "+test=fp_corners",
      "+test=commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random_both",
      "+test=random_prim",
      "+test=random_vtx",
      "+test=commit_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcp_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mcp_period.sdc", "constraints/mcp_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_meshlet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
