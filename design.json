{
  "top": "tsb_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "scan_clk_top",
      "period_ns": null,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk_g0",
      "period_ns": null,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk_g1",
      "period_ns": null,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk_g2",
      "period_ns": null,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk_g3",
      "period_ns": null,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsb_tb",
    "files": [
      "model/tsb_model.sv",
      "tb/tsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=sustained",
      "+test=envelope",
      "+test=stall",
      "+test=start",
      "+test=jumps",
      "+test=bist",
      "+test=reset",
      "+test=errors",
      "+test=timeout",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "link_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tsb_top/config.mk",
    "sdc": [
      "constraints/tsb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
