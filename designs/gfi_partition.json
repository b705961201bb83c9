{
  "top": "gfi_partition",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gfi_partition_tb",
    "files": [
      "tb/gfi_partition_tb.sv"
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
      "+test=stream",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=halo +seed=3",
      "+test=halo +case=halo_t +seed=4 +pid=2",
      "+test=stall +seed=5",
      "+test=latency +groups=1",
      "+test=sweep_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfi/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gfi_partition/config.mk",
    "sdc": [
      "constraints/gfi_partition_func.sdc"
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