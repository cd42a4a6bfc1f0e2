{
  "top": "douala_peq",
  "files": [
    "build/eco2/src/rtl/peq_clock_gate.sv",
    "build/eco2/src/rtl/peq_sync.sv",
    "build/eco2/src/rtl/peq_reset_sync.sv",
    "build/eco2/src/rtl/peq_sram_1p512x64.sv",
    "build/eco2/src/rtl/peq_sram_2p256x32.sv",
    "build/eco2/src/rtl/peq_lane_filter.sv",
    "build/eco2/src/rtl/peq_slicer.sv",
    "build/eco2/src/rtl/peq_tap_ring.sv",
    "build/eco2/src/rtl/peq_lane.sv",
    "build/eco2/src/rtl/peq_post_mac.sv",
    "build/eco2/src/rtl/peq_post_divider.sv",
    "build/eco2/src/rtl/peq_post.sv",
    "build/eco2/src/rtl/peq_store_channel.sv",
    "build/eco2/src/rtl/peq_tap_store.sv",
    "build/eco2/src/rtl/peq_capture_round.sv",
    "build/eco2/src/rtl/peq_capture.sv",
    "build/eco2/src/rtl/peq_sequencer.sv",
    "build/eco2/src/rtl/peq_regs.sv",
    "build/eco2/src/rtl/peq_mbist.sv",
    "build/eco2/src/rtl/douala_peq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "douala_peq_tb",
    "files": [
      "build/eco2/src/tb/douala_peq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=post_rate",
      "+test=lanes",
      "+test=registers",
      "+test=tags",
      "+test=store_access",
      "+test=backpressure",
      "+test=bist",
      "+test=resets",
      "+test=busy",
      "+test=ready_room",
      "+test=sustained"
    ],
    "defines": [
      "PEQ_CASES=\"build/eco2/src/tests/cases\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/peq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
