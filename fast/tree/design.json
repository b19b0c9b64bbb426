{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu_reset_sync.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_bank_ram.sv",
    "rtl/dmu_queue_ram.sv",
    "rtl/dmu_read_port.sv",
    "rtl/dmu_bank.sv",
    "rtl/dmu_rx_link.sv",
    "rtl/dmu_sequencer.sv",
    "rtl/dmu_apply.sv",
    "rtl/dmu_write_log.sv",
    "rtl/dmu_tx_framer.sv",
    "rtl/dmu_counters.sv",
    "rtl/dmu_regs.sv",
    "rtl/dmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "aclk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=order",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=regs",
      "+test=receive",
      "+test=models",
      "+test=log",
      "+test=sources",
      "+test=parity",
      "+test=overrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commit_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
