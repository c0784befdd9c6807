{
  "top": "katun_aoe",
  "files": [
    "rtl/katun_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_log.sv",
    "rtl/atomic_alu.sv",
    "rtl/ingress_skid.sv",
    "rtl/front_end.sv",
    "rtl/inflight_table.sv",
    "rtl/combiner.sv",
    "rtl/response_log.sv",
    "rtl/counter_store.sv",
    "rtl/response_builder.sv",
    "rtl/egress_fifo.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/katun_aoe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katun_aoe_tb",
    "files": [
      "tb/katun_aoe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=hot",
      "+test=contexts",
      "+test=alternate",
      "+test=workload",
      "+test=config",
      "+test=refuse",
      "+test=backpressure",
      "+test=core_reset",
      "+test=host_reset",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/katun_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/katun_aoe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
