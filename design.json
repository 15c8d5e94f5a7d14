{
  "top": "xeng",
  "files": [
    "rtl/xeng_sram_2p.sv",
    "rtl/xeng_clock_gate.sv",
    "rtl/xeng_sync.sv",
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_dft16z.sv",
    "rtl/xeng_row_fft.sv",
    "rtl/xeng_transpose.sv",
    "rtl/xeng_col_fft.sv",
    "rtl/xeng_power.sv",
    "rtl/xeng_ingress.sv",
    "rtl/xeng_lane.sv",
    "rtl/xeng_readout.sv",
    "rtl/xeng_regs.sv",
    "rtl/xeng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xeng_tb",
    "files": [
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=framing",
      "+test=integration",
      "+test=enable",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=3",
      "+test=model_case",
      "+test=saturation",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xeng_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
