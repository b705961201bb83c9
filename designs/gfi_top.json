{
  "top": "gfi_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gfi_top_tb",
    "files": [
      "tb/gfi_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset +seed=2",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=1",
      "+test=handshake",
      "+test=random_reset +seed=3",
      "+test=drops",
      "+test=periodic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfi/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "gfi_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gfi_top/config.mk",
    "sdc": [
      "constraints/gfi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "link_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}