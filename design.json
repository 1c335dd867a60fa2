{
  "top": "icm_top",
  "files": [
    "rtl/icm_pkg.sv",
    "rtl/icm_clock_gate.sv",
    "rtl/icm_sram_256x64.sv",
    "rtl/icm_sram_256x32.sv",
    "rtl/icm_mbist_ctrl.sv",
    "rtl/icm_link_wq.sv",
    "rtl/icm_wheel.sv",
    "rtl/icm_arbiter.sv",
    "rtl/icm_bank.sv",
    "rtl/icm_req_queue.sv",
    "rtl/icm_rsp_merge.sv",
    "rtl/icm_part.sv",
    "rtl/icm_reset_sync.sv",
    "rtl/icm_sram_256x16.sv",
    "rtl/icm_station.sv",
    "rtl/icm_config.sv",
    "rtl/icm_tick.sv",
    "rtl/icm_alloc_slice.sv",
    "rtl/icm_alloc.sv",
    "rtl/icm_mbist_seq.sv",
    "rtl/icm_egress.sv",
    "rtl/icm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "icm_tb",
    "files": [
      "tb/icm_tb_pkg.sv",
      "tb/icm_report.sv",
      "tb/icm_list.sv",
      "tb/icm_tag.sv",
      "tb/icm_op.sv",
      "tb/icm_ref_model.sv",
      "tb/icm_requester.sv",
      "tb/icm_response_channel.sv",
      "tb/icm_scoreboard.sv",
      "tb/icm_env.sv",
      "tb/icm_test.sv",
      "tb/icm_traffic.sv",
      "tb/icm_test_workload.sv",
      "tb/icm_test_newcomplete.sv",
      "tb/icm_test_latency.sv",
      "tb/icm_test_bist.sv",
      "tb/icm_test_ordering.sv",
      "tb/icm_test_wheel.sv",
      "tb/icm_test_timer.sv",
      "tb/icm_test_limits.sv",
      "tb/icm_test_reset.sv",
      "tb/icm_test_parity.sv",
      "tb/icm_test_slots.sv",
      "tb/icm_test_hold.sv",
      "tb/icm_test_lists.sv",
      "tb/icm_test_backpressure.sv",
      "tb/icm_test_bistwheel.sv",
      "tb/icm_test_hazards.sv",
      "tb/icm_test_longwalk.sv",
      "tb/icm_test_bistticks.sv",
      "tb/icm_test_stall.sv",
      "tb/icm_test_headrun.sv",
      "tb/icm_test_lifo.sv",
      "tb/icm_test_queuefill.sv",
      "tb/icm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=newcomplete",
      "+test=latency",
      "+test=bist",
      "+test=ordering,queuefill",
      "+test=wheel",
      "+test=timer,stall",
      "+test=limits,headrun,lifo",
      "+test=reset",
      "+test=slots",
      "+test=hold",
      "+test=hazards"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/icm_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "icm_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/icm_top/config.mk",
    "sdc": [
      "flow/constraints/icm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
