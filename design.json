{
  "top": "let_builder",
  "files": [
    "rtl/let_pkg.sv",
    "rtl/let_sync.sv",
    "rtl/let_clock_gate.sv",
    "rtl/let_sram_256x128.sv",
    "rtl/let_sram_64x256.sv",
    "rtl/let_sram_64x28.sv",
    "rtl/let_reset.sv",
    "rtl/let_result_pipe.sv",
    "rtl/let_intake.sv",
    "rtl/let_store.sv",
    "rtl/let_lane.sv",
    "rtl/let_stack.sv",
    "rtl/let_walker.sv",
    "rtl/let_pack.sv",
    "rtl/let_status.sv",
    "rtl/let_regs.sv",
    "rtl/let_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "let_builder_tb",
    "files": [
      "tb/let_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=figures",
      "+test=backpressure",
      "+test=malformed",
      "+test=opening",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=crossing",
      "+test=races",
      "+test=handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/let_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descent_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
