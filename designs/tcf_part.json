{
  "top": "tcf_part",
  "files": [
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_sram.sv",
    "rtl/tcf_channel.sv",
    "rtl/tcf_head_buffer.sv",
    "rtl/tcf_group.sv",
    "rtl/tcf_bank.sv",
    "rtl/tcf_head.sv",
    "rtl/tcf_part.sv"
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
  "bench": {
    "top": "tcf_tb",
    "files": [
      "rtl/tcf_sync.sv",
      "rtl/tcf_reset_sync.sv",
      "rtl/tcf_iso_low.sv",
      "rtl/tcf_iso_bank.sv",
      "rtl/tcf_timebase.sv",
      "rtl/tcf_regslice.sv",
      "rtl/tcf_axi_lite.sv",
      "rtl/tcf_test_select.sv",
      "rtl/tcf_clocks.sv",
      "rtl/tcf_power.sv",
      "rtl/tcf_merge.sv",
      "rtl/tcf_top.sv",
      "tb/tcf_model.sv",
      "tb/tcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "model": "tb/tcf_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcf_part/config.mk",
    "sdc": [
      "constraints/tcf_part.sdc"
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
