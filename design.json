{
  "top": "baarn_rtt",
  "files": [
    "rtl/rtt_sync.sv",
    "rtl/rtt_reset_sync.sv",
    "rtl/rtt_clock_gate.sv",
    "rtl/rtt_sram_512x32.sv",
    "rtl/rtt_sram_256x64.sv",
    "rtl/rtt_reg_port.sv",
    "rtl/rtt_regs.sv",
    "rtl/rtt_capture.sv",
    "rtl/rtt_replica.sv",
    "rtl/rtt_sequencer.sv",
    "rtl/rtt_derotator.sv",
    "rtl/rtt_lane.sv",
    "rtl/rtt_correlator.sv",
    "rtl/rtt_peak.sv",
    "rtl/rtt_timestamp.sv",
    "rtl/baarn_rtt.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baarn_rtt_tb",
    "files": [
      "tb/baarn_rtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=resets_core",
      "+test=resets_reg",
      "+test=regs",
      "+test=framing",
      "+test=corners",
      "+test=wrap",
      "+test=rearm_capture",
      "+test=rearm_result",
      "+test=rearm_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "sdc/func.sdc",
      "sdc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
