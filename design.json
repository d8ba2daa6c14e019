{
  "top": "mayapple_cac",
  "files": [
    "rtl/cac_sync.sv",
    "rtl/cac_reset_sync.sv",
    "rtl/cac_clock_gate.sv",
    "rtl/cac_sram_512x64.sv",
    "rtl/cac_regif.sv",
    "rtl/cac_regs.sv",
    "rtl/cac_timing.sv",
    "rtl/cac_linebuf.sv",
    "rtl/cac_window.sv",
    "rtl/cac_edge.sv",
    "rtl/cac_corr.sv",
    "rtl/cac_lsq_sum.sv",
    "rtl/cac_lsq_solver.sv",
    "rtl/cac_lsq.sv",
    "rtl/cac_coord.sv",
    "rtl/cac_resample.sv",
    "rtl/mayapple_cac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.658,
      "target_ns": 8.658
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mayapple_cac_tb",
    "files": [
      "tb/cac_model.sv",
      "tb/cac_scene.sv",
      "tb/cac_bench_pkg.sv",
      "tb/mayapple_cac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=rings",
      "+test=vfit",
      "+test=manual",
      "+test=range",
      "+test=shapes",
      "+test=tall",
      "+test=regmap",
      "+test=reset_pix",
      "+test=reset_reg",
      "+test=hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cac_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mayapple_cac/setup.tcl",
    "sdc": [
      "constraints/mayapple_cac_func.sdc",
      "constraints/mayapple_cac_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_pixel_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}