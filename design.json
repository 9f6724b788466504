{
  "top": "csd",
  "files": [
    "rtl/csd_sram_2p512.sv",
    "rtl/csd_sram_2p256.sv",
    "rtl/csd_sram_1p512.sv",
    "rtl/csd_clock_gate.sv",
    "rtl/csd_sync.sv",
    "rtl/csd_reset_sync.sv",
    "rtl/csd_loader.sv",
    "rtl/csd_lane.sv",
    "rtl/csd_corr.sv",
    "rtl/csd_stat.sv",
    "rtl/csd_select.sv",
    "rtl/csd_result.sv",
    "rtl/csd_regs.sv",
    "rtl/csd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csd_tb",
    "files": [
      "tb/csd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ahb",
      "+test=workload",
      "+test=worst",
      "+test=none",
      "+test=random",
      "+test=short_burst",
      "+test=framing",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=thr_cfg",
      "+test=reset_ahb",
      "+test=pass_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
