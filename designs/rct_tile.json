{
  "top": "rct_tile",
  "files": [
    "rtl/common/rct_sram_256x128.v",
    "rtl/common/rct_reset_pipe.v",
    "rtl/common/rct_secded_*.v",
    "rtl/tile/*.v"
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
    "top": "rct_tile_tb",
    "files": [
      "tb/rct_tile/rct_tile_model.sv",
      "tb/rct_tile/rct_tile_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "plusargs": [
      "+test=operations",
      "+test=ecc_single,event_burst",
      "+test=ecc_double",
      "+test=expiry",
      "+test=arbitration",
      "+test=window",
      "+test=backpressure",
      "+test=reset",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "macros/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rct_tile.func.sdc"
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
