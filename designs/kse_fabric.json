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
    "top": "kse_tb",
    "files": [
      "rtl/kse_apb.sv",
      "rtl/kse_bank.sv",
      "rtl/kse_bank_join.sv",
      "rtl/kse_bucket_ram.sv",
      "rtl/kse_config.sv",
      "rtl/kse_counter_ram.sv",
      "rtl/kse_intake.sv",
      "rtl/kse_lane.sv",
      "rtl/kse_reset_sync.sv",
      "rtl/kse_result.sv",
      "rtl/kse_subbank.sv",
      "rtl/kse_subbank_counter.sv",
      "rtl/kse_subbank_drain.sv",
      "rtl/kse_subbank_lookup.sv",
      "rtl/kse_sync.sv",
      "rtl/kse_tag_tracker.sv",
      "rtl/kse_top.sv",
      "tb/kse_reference.sv",
      "tb/kse_tb.sv"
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
      "+test=drain_timing"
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
