{
  "top": "pua_top",
  "files": [
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/slice_intake.v",
    "build/eco/src/rtl/slice_free_list.v",
    "build/eco/src/rtl/slice_ecc_encode.v",
    "build/eco/src/rtl/slice_ecc_decode.v",
    "build/eco/src/rtl/slice_unit_context.v",
    "build/eco/src/rtl/slice_state_table.v",
    "build/eco/src/rtl/slice_timeout.v",
    "build/eco/src/rtl/slice_unit_queue.v",
    "build/eco/src/rtl/slice_bank.v",
    "build/eco/src/rtl/slice_drain.v",
    "build/eco/src/rtl/slice_bist.v",
    "build/eco/src/rtl/pua_slice.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/sram_512x32.v",
    "build/eco/src/rtl/top_intake_lane.v",
    "build/eco/src/rtl/top_arbiter.v",
    "build/eco/src/rtl/top_crossbar.v",
    "build/eco/src/rtl/top_credit_scheduler.v",
    "build/eco/src/rtl/top_header_queue.v",
    "build/eco/src/rtl/top_drain_lane.v",
    "build/eco/src/rtl/top_ring_node.v",
    "build/eco/src/rtl/top_register_file.v",
    "build/eco/src/rtl/top_config_ring.v",
    "build/eco/src/rtl/top_config_core.v",
    "build/eco/src/rtl/top_status_ring.v",
    "build/eco/src/rtl/top_status_core.v",
    "build/eco/src/rtl/top_event_counters.v",
    "build/eco/src/rtl/top_bist.v",
    "build/eco/src/rtl/pua_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pua_tb",
    "files": [
      "build/eco/src/model/pua_model.v",
      "build/eco/src/model/pua_ring_model.v",
      "build/eco/src/tb/pua_tb.v"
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
  "model": "build/eco/src/model/pua_model.v",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "pua_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pua_top/config.mk",
    "sdc": [
      "constraints/pua_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
