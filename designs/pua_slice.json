{
  "top": "pua_slice",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/slice_intake.v",
    "rtl/slice_free_list.v",
    "rtl/slice_ecc_encode.v",
    "rtl/slice_ecc_decode.v",
    "rtl/slice_unit_context.v",
    "rtl/slice_state_table.v",
    "rtl/slice_timeout.v",
    "rtl/slice_unit_queue.v",
    "rtl/slice_bank.v",
    "rtl/slice_drain.v",
    "rtl/slice_bist.v",
    "rtl/pua_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pua_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/sram_512x32.v",
      "rtl/top_intake_lane.v",
      "rtl/top_arbiter.v",
      "rtl/top_crossbar.v",
      "rtl/top_credit_scheduler.v",
      "rtl/top_header_queue.v",
      "rtl/top_drain_lane.v",
      "rtl/top_ring_node.v",
      "rtl/top_register_file.v",
      "rtl/top_config_ring.v",
      "rtl/top_config_core.v",
      "rtl/top_status_ring.v",
      "rtl/top_status_core.v",
      "rtl/top_event_counters.v",
      "rtl/top_bist.v",
      "rtl/pua_top.v",
      "model/pua_model.v",
      "model/pua_ring_model.v",
      "tb/pua_tb.v"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=latency",
      "+test=timeout",
      "+test=close",
      "+test=credits",
      "+test=ecc",
      "+test=bist",
      "+test=bist_fault +stuck_bit=0.2.37.1",
      "+test=resets",
      "+test=ring",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pua_model.v",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pua_slice/config.mk",
    "sdc": [
      "constraints/pua_slice.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
