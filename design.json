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
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases +cases=smoke,commands,rop_all,random_mix +stall_permille=1 +stall_max=2000 +seed=1",
      "+test=cases +cases=brush_phase,tile_widths,mask_widths,width_masks +seed=2",
      "+test=cases +cases=load_order,sloped,empty +stall_permille=1 +stall_max=2000 +seed=3",
      "+test=cases +cases=extreme,overlap,workload +gap_pct=0 +ready_pct=100 +seed=4",
      "+test=cases +cases=err_orphan_edges,err_lost_edges,err_lost_edges_band_end,err_lost_edges_next,err_opcode,err_no_band,err_band_sequence,err_geometry +seed=5",
      "+test=cases +cases=handoff,random_mix +stall_permille=2 +stall_max=6000 +seed=6",
      "+test=cases +cases=tile_widths,mask_widths,sloped +gap_pct=0 +ready_pct=100 +seed=12",
      "+test=regs +seed=7",
      "+test=resets +cases=handoff +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +cases=load_order +seed=11",
      "+test=reset_sweep +seed=9",
      "+test=workload +seed=10"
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
