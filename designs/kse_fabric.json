{
  "top": "kse_fabric",
  "files": [
    "rtl/kse_pkg.sv",
    "rtl/kse_clock_gate.sv",
    "rtl/kse_router_input.sv",
    "rtl/kse_router_allocator.sv",
    "rtl/kse_router.sv",
    "rtl/kse_rev_buffer.sv",
    "rtl/kse_score_join.sv",
    "rtl/kse_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "kse_fabric_tb",
    "files": [
      "tb/kse_reference.sv",
      "tb/kse_fabric_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kse_function.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/kse_fabric/config.mk",
    "sdc": [
      "constraints/kse_fabric.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NP-CAM: Efficient and Scalable DNA Classification using a NoC-Partitioned CAM Architecture"
    ]
  }
}
