{
  "top": "sf_slice",
  "files": [
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_sram_tag.sv",
    "rtl/sf_sram_sharer.sv",
    "rtl/sf_sram_pattern.sv",
    "rtl/sf_bank_queue.sv",
    "rtl/sf_tag_match.sv",
    "rtl/sf_migratory.sv",
    "rtl/sf_hazard.sv",
    "rtl/sf_victim_buffer.sv",
    "rtl/sf_bank_update.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_intake.sv",
    "rtl/sf_grant_out.sv",
    "rtl/sf_snoop_out.sv",
    "rtl/sf_snoop_track.sv",
    "rtl/sf_csr.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7142,
      "target_ns": 0.7142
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
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_ref_model.sv",
      "tb/sf_core_model.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarter",
      "+test=bank_rate",
      "+test=migratory",
      "+test=same_set",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb +pattern_upset_set=7e +pattern_upset_write=3",
      "+test=backpressure",
      "+test=random +seed=3",
      "+test=replay"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sf_slice_1p4g_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
