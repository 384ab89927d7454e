{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_late_select.sv",
    "rtl/bpu_late_and.sv",
    "rtl/bpu_sram_256x64.sv",
    "rtl/bpu_sram_64x256.sv",
    "rtl/bpu_regfile_64x64.sv",
    "rtl/bpu_key_port.sv",
    "rtl/bpu_key_unit.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_fetch_loop.sv",
    "rtl/bpu_btb.sv",
    "rtl/bpu_base.sv",
    "rtl/bpu_tagged.sv",
    "rtl/bpu_override.sv",
    "rtl/bpu_meta_queue.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "key_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "key_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/bpu_model.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=btb",
      "+test=override",
      "+test=redirect",
      "+test=rekey",
      "+test=core_reset",
      "+test=key_reset",
      "+test=backpressure",
      "+test=config",
      "+test=tables",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fuse, Ando and Shimada, Evaluation of impact that the selector of sgshare branch predictor has on prediction performance"
    ]
  }
}
