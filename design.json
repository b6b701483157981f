{
  "top": "gorse_eq",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_reset_seq.sv",
    "rtl/eq_sram_2p256x32.sv",
    "rtl/eq_sram_1p512x32.sv",
    "rtl/eq_sram_1p64x64.sv",
    "rtl/eq_sram_1p256x32.sv",
    "rtl/eq_sram_1p256x16.sv",
    "rtl/eq_multiplier.sv",
    "rtl/eq_divider.sv",
    "rtl/eq_tap_term.sv",
    "rtl/eq_in.sv",
    "rtl/eq_est.sv",
    "rtl/eq_solve.sv",
    "rtl/eq_fir.sv",
    "rtl/eq_acs_lane.sv",
    "rtl/eq_acs.sv",
    "rtl/eq_rsse.sv",
    "rtl/eq_trace.sv",
    "rtl/eq_out.sv",
    "rtl/eq_sched.sv",
    "rtl/eq_ring.sv",
    "rtl/gorse_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "ring_clk",
      "period_ns": 38.462,
      "target_ns": 38.462
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "gorse_eq_tb",
    "files": [
      "tb/gorse_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core_odd",
      "+test=reset_core_even",
      "+test=reset_ring",
      "+test=pinv_collision",
      "+test=corners",
      "+test=malformed",
      "+test=ring",
      "+test=interference",
      "+test=reset_pinv",
      "+test=reset_admit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gorse_eq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gorse_eq_flow.sdc"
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
