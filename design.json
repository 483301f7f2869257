{
  "top": "vperm",
  "files": [
    "rtl/vperm_pkg.sv",
    "rtl/vperm_clock_gate.sv",
    "rtl/vperm_sram_clock_gate.sv",
    "rtl/vperm_sram_64x64.sv",
    "rtl/vperm_lane_mask.sv",
    "rtl/vperm_lane_read.sv",
    "rtl/vperm_lane_result.sv",
    "rtl/vperm_lane_select.sv",
    "rtl/vperm_lane_staging.sv",
    "rtl/vperm_lane_write.sv",
    "rtl/vperm_lane_xbar.sv",
    "rtl/vperm_lane.sv",
    "rtl/vperm_axi.sv",
    "rtl/vperm_counters.sv",
    "rtl/vperm_credit.sv",
    "rtl/vperm_issue.sv",
    "rtl/vperm_load.sv",
    "rtl/vperm_plan.sv",
    "rtl/vperm_tbuf.sv",
    "rtl/vperm_wakeup.sv",
    "rtl/vperm_window.sv",
    "rtl/vperm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vperm_tb",
    "files": [
      "tb/vperm_model.sv",
      "tb/vperm_stimulus.sv",
      "tb/vperm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=compress",
      "+test=contention",
      "+test=hazard",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=workload",
      "+test=serial",
      "+test=serial_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vperm_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "vperm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vperm/config.mk",
    "sdc": [
      "constraints/vperm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_short_uop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
