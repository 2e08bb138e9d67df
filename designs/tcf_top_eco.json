{
  "top": "tcf_top",
  "files": [
    "build/eco/src/rtl/tcf_clock_gate.sv",
    "build/eco/src/rtl/tcf_sram.sv",
    "build/eco/src/rtl/tcf_channel.sv",
    "build/eco/src/rtl/tcf_head_buffer.sv",
    "build/eco/src/rtl/tcf_group.sv",
    "build/eco/src/rtl/tcf_bank.sv",
    "build/eco/src/rtl/tcf_head.sv",
    "build/eco/src/rtl/tcf_part.sv",
    "build/eco/src/rtl/tcf_sync.sv",
    "build/eco/src/rtl/tcf_iso_low.sv",
    "build/eco/src/rtl/tcf_iso_bank.sv",
    "build/eco/src/rtl/tcf_timebase.sv",
    "build/eco/src/rtl/tcf_regslice.sv",
    "build/eco/src/rtl/tcf_axi_lite.sv",
    "build/eco/src/rtl/tcf_clocks.sv",
    "build/eco/src/rtl/tcf_power.sv",
    "build/eco/src/rtl/tcf_merge.sv",
    "build/eco/src/rtl/tcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcf_tb",
    "files": [
      "build/eco/src/tb/tcf_model.sv",
      "build/eco/src/tb/tcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=bank_off",
      "+test=bank_cycle",
      "+test=resets",
      "+test=axi",
      "+test=stall",
      "+test=skew",
      "+test=window",
      "+test=quiet",
      "+test=idle_high",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/tcf_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tcf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcf_top/config.mk",
    "sdc": [
      "constraints/tcf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_out_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
