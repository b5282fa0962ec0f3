{
  "top": "rct_timer",
  "files": [
    "rtl/common/rct_sram_256x128.v",
    "rtl/common/rct_regfile_64x64.v",
    "rtl/common/rct_reset_pipe.v",
    "rtl/timer/*.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rct_timer_tb",
    "files": [
      "tb/rct_timer/rct_timer_model.sv",
      "tb/rct_timer/rct_timer_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "plusargs": [
      "+test=workload",
      "+test=init",
      "+test=window",
      "+test=arms",
      "+test=backpressure",
      "+test=merge",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "macros/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "macros/fakeregfile_64x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rct_timer.func.sdc"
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
