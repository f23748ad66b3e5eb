{
  "top": "dlm",
  "files": [
    "rtl/dlm_pkg.sv",
    "rtl/dlm_sync.sv",
    "rtl/dlm_clk_gate.sv",
    "rtl/dlm_clk_mux.sv",
    "rtl/dlm_sram_1p512x64.sv",
    "rtl/dlm_sram_2p.sv",
    "rtl/dlm_clocks.sv",
    "rtl/dlm_resets.sv",
    "rtl/dlm_timebase.sv",
    "rtl/dlm_tap.sv",
    "rtl/dlm_event_fifo.sv",
    "rtl/dlm_arbiter.sv",
    "rtl/dlm_pending_bank.sv",
    "rtl/dlm_pending.sv",
    "rtl/dlm_seqtrack.sv",
    "rtl/dlm_latency.sv",
    "rtl/dlm_hist.sv",
    "rtl/dlm_stats.sv",
    "rtl/dlm_record.sv",
    "rtl/dlm_apb.sv",
    "rtl/dlm_regs.sv",
    "rtl/dlm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_1g",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ref_2g5",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlm_tb",
    "files": [
      "tb/dlm_model_pkg.sv",
      "tb/dlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=saturate_set",
      "+test=modeswitch",
      "+test=resets",
      "+test=reset_phases",
      "+test=reads",
      "+test=backpressure",
      "+test=clear",
      "+test=aging",
      "+test=xlatency",
      "+test=floor"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dlm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/dlm_g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "DLM_N_STREAMS=8"
  ]
}
