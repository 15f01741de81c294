{
  "top": "let_builder",
  "files": [
    "build/derivative/src/rtl/let_pkg.sv",
    "build/derivative/src/rtl/let_sync.sv",
    "build/derivative/src/rtl/let_clock_gate.sv",
    "build/derivative/src/rtl/let_sram_256x256.sv",
    "build/derivative/src/rtl/let_sram_64x256.sv",
    "build/derivative/src/rtl/let_sram_64x28.sv",
    "build/derivative/src/rtl/let_reset.sv",
    "build/derivative/src/rtl/let_result_pipe.sv",
    "build/derivative/src/rtl/let_intake.sv",
    "build/derivative/src/rtl/let_store.sv",
    "build/derivative/src/rtl/let_lane.sv",
    "build/derivative/src/rtl/let_stack.sv",
    "build/derivative/src/rtl/let_walker.sv",
    "build/derivative/src/rtl/let_pack.sv",
    "build/derivative/src/rtl/let_status.sv",
    "build/derivative/src/rtl/let_revision.sv",
    "build/derivative/src/rtl/let_regs.sv",
    "build/derivative/src/rtl/let_builder.sv"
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
      "build/derivative/src/tb/let_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_2k",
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
      "+test=handshake",
      "+test=clear_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/let_model.py",
  "macros": [
    "fakeram7_256x256",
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
