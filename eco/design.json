{
  "top": "vertex_compactor",
  "files": [
    "build/eco/source/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vertex_compactor_tb",
    "files": [
      "build/eco/source/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=beats",
      "+test=late_responses",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=errors",
      "+test=idle_wake",
      "+test=cases",
      "+test=desc_backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/vertex_codec.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
