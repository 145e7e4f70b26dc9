{
  "top": "lhotse_sbuf",
  "files": [
    "rtl/sbuf_coeff_pkg.sv",
    "rtl/sbuf_reset_sync.sv",
    "rtl/sbuf_sram.sv",
    "rtl/sbuf_encoder.sv",
    "rtl/sbuf_write_port.sv",
    "rtl/sbuf_config.sv",
    "rtl/sbuf_bank.sv",
    "rtl/sbuf_rebuild_lane.sv",
    "rtl/sbuf_rebuild.sv",
    "rtl/sbuf_scheduler.sv",
    "rtl/sbuf_read_port.sv",
    "rtl/lhotse_sbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lhotse_sbuf_tb",
    "files": [
      "model/fakeram_256x128.sv",
      "model/sbuf_ref_pkg.sv",
      "tb/lhotse_sbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=conflict",
      "+test=latency",
      "+test=rebuild",
      "+test=ordering",
      "+test=reset",
      "+test=reset_load",
      "+test=config",
      "+test=commit",
      "+test=requeue"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbuf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lhotse_sbuf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
