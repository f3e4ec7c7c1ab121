{
  "top": "rfe",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe_sync.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_sram_512x64.sv",
    "rtl/rfe_sram_256x64.sv",
    "rtl/rfe_sram_64x64.sv",
    "rtl/rfe_cmd_in.sv",
    "rtl/rfe_stepper.sv",
    "rtl/rfe_span_order.sv",
    "rtl/rfe_span_split.sv",
    "rtl/rfe_pattern.sv",
    "rtl/rfe_halftone.sv",
    "rtl/rfe_issue.sv",
    "rtl/rfe_band.sv",
    "rtl/rfe_rop.sv",
    "rtl/rfe_drain.sv",
    "rtl/rfe_regs.sv",
    "rtl/rfe_reg_bridge.sv",
    "rtl/rfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    }
  ],
  "bench": {
    "top": "rfe_tb",
    "files": [
      "tb/rfe_port_checker.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_span_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
