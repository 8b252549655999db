{
  "top": "switch_core",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/crc32_update.sv",
    "rtl/ingress.sv",
    "rtl/desc_queue.sv",
    "rtl/buffer_reader.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress.sv",
    "rtl/port_group.sv",
    "rtl/oldest_pick.sv",
    "rtl/age_matrix.sv",
    "rtl/policer.sv",
    "rtl/output_arbiter.sv",
    "rtl/crossbar.sv",
    "rtl/csr.sv",
    "rtl/axil_slave.sv",
    "rtl/reset_sequencer.sv",
    "rtl/switch_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.97,
      "target_ns": 0.97
    },
    {
      "port": "axil_clk",
      "period_ns": 1.94,
      "target_ns": 1.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "switch_core_tb",
    "files": [
      "tb/switch_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=police",
      "+test=lookup",
      "+test=multicast",
      "+test=priority",
      "+test=full",
      "+test=errors",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=table_race",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "port_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/switch_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
