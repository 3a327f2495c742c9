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
      "tb/memory_test_model.sv",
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
      "+test=reset_pix,memory_reset",
      "+test=reset_ring,reset_edges",
      "+test=reset_both",
      "+test=errors,memory_frames",
      "+test=ring,memory_register",
      "+test=late_segment,memory_runs",
      "+test=random,memory_faults +memory_faults=1:sa0:1:17:3,2:sa1:6:200:31,3:sa1:4:5:14,4:sa0:3:128:0,5:tfr:0:99:5,6:tfr:7:254:16,7:tff:5:0:0,8:tff:2:31:8,9:alias:1:10:200,10:alias:6:200:10,11:cfw:4:64:7,12:cfw:0:33:12,13:cfw:7:2:31,14:cfw:3:129:20,15:cfb:5:77:0:2,16:cfb:2:200:0:2,17:cfb:5:77:0:2,18:cfb:2:200:0:2,19:rsa1:0:0:9,20:rsa0:7:0:30,21:sa1:6:40:1,21:sa1:2:40:1,22:sa1:5:100:0,22:sa0:1:50:0,23:sa1:4:9:2 +memory_runs=3F,3F,02,30,3F,04,3F,08,3F,3F,3F,3F,3F,3F,3F,3F,3B,3B,3F,3F,3F,3F,00,3F"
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