{
  "top": "wolin_fau",
  "files": [
    "build/grade/rtl/clock_gate.v",
    "build/grade/rtl/clock_mux.v",
    "build/grade/rtl/reset_sync.v",
    "build/grade/rtl/sram_64x256.v",
    "build/grade/rtl/sram_256x64.v",
    "build/grade/rtl/modular_adder.v",
    "build/grade/rtl/word_multiplier.v",
    "build/grade/rtl/montgomery_lane.v",
    "build/grade/rtl/product_dispatch.v",
    "build/grade/rtl/sparse_walker.v",
    "build/grade/rtl/bank_arbiter.v",
    "build/grade/rtl/row_accumulator.v",
    "build/grade/rtl/cross_term.v",
    "build/grade/rtl/fold_unit.v",
    "build/grade/rtl/stream_in.v",
    "build/grade/rtl/stream_out.v",
    "build/grade/rtl/commit_port.v",
    "build/grade/rtl/control_regs.v",
    "build/grade/rtl/wolin_fau.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "lite_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wolin_fau_tb",
    "files": [
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/wolin_fau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both",
      "+test=reset_done",
      "+test=registers +test_mode=1",
      "+test=corners",
      "+test=start_edges",
      "+test=fold_start_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wolin_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "grade/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_product_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
