{
  "top": "dmap",
  "files": [
    "rtl/dmap_pkg.sv",
    "rtl/dmap_tables_pkg.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_bank_ram.sv",
    "rtl/dmap_combiner_queue.sv",
    "rtl/dmap_combiner.sv",
    "rtl/dmap_release.sv",
    "rtl/dmap_ingest_carrier.sv",
    "rtl/dmap_ingest_snr.sv",
    "rtl/dmap_ingest.sv",
    "rtl/dmap_llr_lane.sv",
    "rtl/dmap_output.sv",
    "rtl/dmap_config_counter.sv",
    "rtl/dmap_config_rotation.sv",
    "rtl/dmap_config.sv",
    "rtl/dmap_apb.sv",
    "rtl/dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=sf5",
      "+test=sf2",
      "+test=forward",
      "+test=modulations",
      "+test=commits",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=dead_carrier",
      "+test=windows",
      "+test=apb",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "sf1_output_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
