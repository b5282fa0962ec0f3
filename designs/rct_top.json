{
  "top": "rct_top",
  "files": [
    "rtl/common/*.v",
    "rtl/tile/*.v",
    "rtl/timer/*.v",
    "rtl/top/*.v"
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
    "top": "rct_top_tb",
    "files": [
      "tb/rct_model.sv",
      "tb/rct_top_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency,timeout_after_hold",
      "+test=timeouts",
      "+test=config,timeout_behind_lookup",
      "+test=ecc,inject_wait_on_own_insert,timeout_behind_inject_wait",
      "+test=backpressure,expiries_beside_probes",
      "+test=stash,finds_behind_last_list_entry",
      "+test=reset,first_arms_after_reset,timeout_at_arm,timeout_after_sweep_start",
      "+test=random",
      "+test=races,timeout_behind_arms,timeout_after_init,expiries_after_arm_burst,timeout_in_shell",
      "+test=lookup_behind_insert,repeat_in_flight,probe_behind_put,probe_behind_delete,lookup_meets_put,inserts_share_pair,lookup_behind_waiting_insert,held_insert_taken,held_repeat_taken,lookup_beside_leaving_put,lookup_meets_pending_stash,lookup_beside_hinted_put,insert_after_consuming_lookup,lookup_behind_held_config",
      "+test=late_old_deadline,reinsert_after_timeout,stale_expiry,insert_behind_lookup,held_insert_after_lookup,seed_behind_taken_insert,timeout_in_list,tick_before_insert,lookup_rate_with_ticks,inject_masks_in_order,ports_in_reset"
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
    },
    {
      "name": "rct_tile"
    },
    {
      "name": "rct_timer"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rct_top.func.sdc"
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
