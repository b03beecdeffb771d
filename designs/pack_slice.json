{
  "top": "pack_slice",
  "files": [
    "rtl/jpe_pkg.sv",
    "rtl/bc_capture.sv",
    "rtl/beat_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/pack_slice.sv",
    "rtl/rank_reorder.sv",
    "rtl/return_link.sv",
    "rtl/run_merge.sv",
    "rtl/send_buffer.sv",
    "rtl/send_link.sv",
    "rtl/sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "barasat_jpe_tb",
    "files": [
      "rtl/barasat_jpe.sv",
      "rtl/broadcast.sv",
      "rtl/csr_port.sv",
      "rtl/csr_regs.sv",
      "rtl/feature_table.sv",
      "rtl/index_store.sv",
      "rtl/ingest.sv",
      "rtl/key_reader.sv",
      "rtl/prefix_sum.sv",
      "rtl/reset_sync.sv",
      "rtl/return_merge.sv",
      "rtl/run_scheduler.sv",
      "rtl/sram_2048x39.sv",
      "rtl/sram_256x256.sv",
      "rtl/sync_2ff.sv",
      "model/jpe_model_pkg.sv",
      "tb/barasat_jpe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pack_slice/config.mk",
    "sdc": [
      "constraints/pack_slice.func.sdc"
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