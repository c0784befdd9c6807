{
  "top": "katun_aoe",
  "files": [
    "build/eco1/src/rtl/katun_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_bank.sv",
    "build/eco1/src/rtl/sram_log.sv",
    "build/eco1/src/rtl/atomic_alu.sv",
    "build/eco1/src/rtl/ingress_skid.sv",
    "build/eco1/src/rtl/front_end.sv",
    "build/eco1/src/rtl/inflight_table.sv",
    "build/eco1/src/rtl/combiner.sv",
    "build/eco1/src/rtl/response_log.sv",
    "build/eco1/src/rtl/counter_store.sv",
    "build/eco1/src/rtl/response_builder.sv",
    "build/eco1/src/rtl/egress_fifo.sv",
    "build/eco1/src/rtl/mbist_ctrl.sv",
    "build/eco1/src/rtl/katun_aoe.sv"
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
      "build/eco1/src/tb/katun_aoe_tb.sv"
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
