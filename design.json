{
  "top": "wolin_fau",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x64.v",
    "rtl/modular_adder.v",
    "rtl/word_multiplier.v",
    "rtl/montgomery_lane.v",
    "rtl/product_dispatch.v",
    "rtl/sparse_walker.v",
    "rtl/bank_arbiter.v",
    "rtl/row_accumulator.v",
    "rtl/cross_term.v",
    "rtl/fold_unit.v",
    "rtl/stream_in.v",
    "rtl/stream_out.v",
    "rtl/commit_port.v",
    "rtl/control_regs.v",
    "rtl/wolin_fau.v"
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
