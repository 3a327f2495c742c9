{
  "top": "kasungu_ate",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_control.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/memory_test_port.sv",
    "rtl/memory_test_compare.sv",
    "rtl/pixel_front_end.sv",
    "rtl/accumulate_lane.sv",
    "rtl/bank_mux.sv",
    "rtl/threshold_lane.sv",
    "rtl/coefficient_store.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_accumulator.sv",
    "rtl/fit_engine.sv",
    "rtl/ring_slice.sv",
    "rtl/config_receiver.sv",
    "rtl/memory_test.sv",
    "rtl/flag_counter.sv",
    "rtl/readback_responder.sv",
    "rtl/kasungu_ate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "kasungu_ate_tb",
    "files": [
      "tb/kasungu_model.sv",
      "tb/kasungu_ate_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bin",
      "+test=gaps",
      "+test=min_count_zero",
      "+test=forwarding",
      "+test=reset_pix",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=errors",
      "+test=ring",
      "+test=late_segment",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/kasungu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kasungu_ate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}