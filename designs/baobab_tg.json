{
  "top": "baobab_tg",
  "files": [
    "rtl/baobab_pkg.sv",
    "rtl/common/*.sv",
    "rtl/edge_channel/*.sv",
    "rtl/baobab_tg/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baobab_tg_tb",
    "files": [
      "model/baobab_model.sv",
      "tb/baobab_tg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=stop",
      "+test=repeat",
      "+test=word_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=ssc_enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/baobab_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "edge_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "blocks/baobab_tg/setup.tcl",
    "sdc": [
      "constraints/baobab_tg/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_word_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
