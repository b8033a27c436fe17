{
  "top": "ccm",
  "files": [
    "rtl/ccm_clock_gate.sv",
    "rtl/ccm_sync.sv",
    "rtl/ccm_reset_sync.sv",
    "rtl/ccm_sram_512x64.sv",
    "rtl/ccm_sram_64x64.sv",
    "rtl/ccm_sram_512x16.sv",
    "rtl/ccm_luma.sv",
    "rtl/ccm_stats_mac.sv",
    "rtl/ccm_stats_zone.sv",
    "rtl/ccm_stats.sv",
    "rtl/ccm_apply_matrix.sv",
    "rtl/ccm_apply_fetch.sv",
    "rtl/ccm_apply.sv",
    "rtl/ccm_ctrl.sv",
    "rtl/ccm_ahb.sv",
    "rtl/ccm_bist.sv",
    "rtl/ccm_bist_bus.sv",
    "rtl/ccm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "hclk", "period_ns": 15.15, "target_ns": 15.15}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ccm_tb",
    "files": ["tb/ccm_tb_pkg.sv", "tb/ccm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": [
      "+test=workload",
      "+test=commits",
      "+test=sizes",
      "+test=widths",
      "+test=flat",
      "+test=clamp",
      "+test=errors",
      "+test=bist",
      "+test=bist_commit",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ccm_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
