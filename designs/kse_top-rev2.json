{
  "top": "kse_top",
  "files": [
    "build/rev2/src/rtl/kse_pkg.sv",
    "build/rev2/src/rtl/kse_apb.sv",
    "build/rev2/src/rtl/kse_bank.sv",
    "build/rev2/src/rtl/kse_bank_join.sv",
    "build/rev2/src/rtl/kse_bucket_ram.sv",
    "build/rev2/src/rtl/kse_clock_gate.sv",
    "build/rev2/src/rtl/kse_config.sv",
    "build/rev2/src/rtl/kse_counter_ram.sv",
    "build/rev2/src/rtl/kse_fabric.sv",
    "build/rev2/src/rtl/kse_intake.sv",
    "build/rev2/src/rtl/kse_lane.sv",
    "build/rev2/src/rtl/kse_reset_sync.sv",
    "build/rev2/src/rtl/kse_result.sv",
    "build/rev2/src/rtl/kse_rev_buffer.sv",
    "build/rev2/src/rtl/kse_router.sv",
    "build/rev2/src/rtl/kse_router_allocator.sv",
    "build/rev2/src/rtl/kse_router_input.sv",
    "build/rev2/src/rtl/kse_score_join.sv",
    "build/rev2/src/rtl/kse_subbank.sv",
    "build/rev2/src/rtl/kse_subbank_counter.sv",
    "build/rev2/src/rtl/kse_subbank_drain.sv",
    "build/rev2/src/rtl/kse_subbank_lookup.sv",
    "build/rev2/src/rtl/kse_sync.sv",
    "build/rev2/src/rtl/kse_tag_tracker.sv",
    "build/rev2/src/rtl/kse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kse_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kse_function.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "kse_fabric",
    "kse_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kse_top/config.mk",
    "sdc": [
      "constraints/kse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kmers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NP-CAM: Efficient and Scalable DNA Classification using a NoC-Partitioned CAM Architecture"
    ]
  }
}
