{
  "top": "trg_top",
  "files": [
    "rtl/lib/*.v",
    "rtl/tile/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_top_tb",
    "files": [
      "model/trg_model.sv",
      "tb/trg_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flit",
      "+test=lock",
      "+test=smp_reset",
      "+test=apb_reset",
      "+test=rearm",
      "+test=order",
      "+test=registers",
      "+test=loop",
      "+test=gray",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.sv",
  "macros": [
    "trg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trg_top/setup.tcl",
    "sdc": [
      "constraints/trg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
