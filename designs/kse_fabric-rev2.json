{
  "top": "kse_fabric",
  "files": [
    "build/rev2/src/rtl/kse_pkg.sv",
    "build/rev2/src/rtl/kse_clock_gate.sv",
    "build/rev2/src/rtl/kse_router_input.sv",
    "build/rev2/src/rtl/kse_router_allocator.sv",
    "build/rev2/src/rtl/kse_router.sv",
    "build/rev2/src/rtl/kse_rev_buffer.sv",
    "build/rev2/src/rtl/kse_score_join.sv",
    "build/rev2/src/rtl/kse_fabric.sv"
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
      "build/rev2/src/tb/kse_reference.sv",
      "build/rev2/src/tb/kse_rev2_reserve_check.sv",
      "build/rev2/src/tb/kse_fabric_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+seed=1",
      "+last_credit"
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
