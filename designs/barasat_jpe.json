{
  "top": "barasat_jpe",
  "files": [
    "rtl/jpe_pkg.sv",
    "rtl/barasat_jpe.sv",
    "rtl/bc_capture.sv",
    "rtl/beat_fifo.sv",
    "rtl/broadcast.sv",
    "rtl/clock_gate.sv",
    "rtl/csr_port.sv",
    "rtl/csr_regs.sv",
    "rtl/feature_table.sv",
    "rtl/index_store.sv",
    "rtl/ingest.sv",
    "rtl/key_reader.sv",
    "rtl/pack_slice.sv",
    "rtl/prefix_sum.sv",
    "rtl/rank_reorder.sv",
    "rtl/reset_sync.sv",
    "rtl/return_link.sv",
    "rtl/return_merge.sv",
    "rtl/run_merge.sv",
    "rtl/run_scheduler.sv",
    "rtl/send_buffer.sv",
    "rtl/send_link.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barasat_jpe_tb",
    "files": [
      "model/jpe_model_pkg.sv",
      "tb/barasat_jpe_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misaligned",
      "+test=full_bank",
      "+test=flush",
      "+test=many_features",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=return_zero_slice",
      "+test=return_over_region",
      "+test=marker_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jpe_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128",
    "pack_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/barasat_jpe/config.mk",
    "sdc": [
      "constraints/barasat_jpe.func.sdc"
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