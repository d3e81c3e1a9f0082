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
    "top": "kse_tb",
    "files": [
      "build/rev2/src/rtl/kse_apb.sv",
      "build/rev2/src/rtl/kse_bank.sv",
      "build/rev2/src/rtl/kse_bank_join.sv",
      "build/rev2/src/rtl/kse_bucket_ram.sv",
      "build/rev2/src/rtl/kse_config.sv",
      "build/rev2/src/rtl/kse_counter_ram.sv",
      "build/rev2/src/rtl/kse_intake.sv",
      "build/rev2/src/rtl/kse_lane.sv",
      "build/rev2/src/rtl/kse_reset_sync.sv",
      "build/rev2/src/rtl/kse_result.sv",
      "build/rev2/src/rtl/kse_subbank.sv",
      "build/rev2/src/rtl/kse_subbank_counter.sv",
      "build/rev2/src/rtl/kse_subbank_drain.sv",
      "build/rev2/src/rtl/kse_subbank_lookup.sv",
      "build/rev2/src/rtl/kse_sync.sv",
      "build/rev2/src/rtl/kse_tag_tracker.sv",
      "build/rev2/src/rtl/kse_top.sv",
      "build/rev2/src/tb/kse_reference.sv",
      "build/rev2/src/tb/kse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=hazards",
      "+test=reuse",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=latency",
      "+test=random +seed=1",
      "+test=hotspot",
      "+test=hot_bank+drain_timing"
    ],
    "instance": "dut.u_fabric",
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
