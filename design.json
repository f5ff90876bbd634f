{
  "top": "mdfe",
  "files": [
    "rtl/mdfe_clock_gate.sv",
    "rtl/mdfe_sync.sv",
    "rtl/mdfe_reset_sync.sv",
    "rtl/mdfe_sram_sp512x64.sv",
    "rtl/mdfe_sram_dp512x32.sv",
    "rtl/mdfe_regs.sv",
    "rtl/mdfe_mbist.sv",
    "rtl/mdfe_intake.sv",
    "rtl/mdfe_lane.sv",
    "rtl/mdfe_beam_sum.sv",
    "rtl/mdfe_cov_store.sv",
    "rtl/mdfe_power.sv",
    "rtl/mdfe_frame_end.sv",
    "rtl/mdfe_tracker.sv",
    "rtl/mdfe_output.sv",
    "rtl/mdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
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
    "top": "mdfe_tb",
    "files": [
      "model/mdfe_model_pkg.sv",
      "tb/mdfe_model_check.sv",
      "tb/mdfe_tb.sv"
    ],
    "inc": [
      "tb/"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=6.944",
      "+test=stalls +seed=2 +period_ns=6.944",
      "+test=weights +seed=3 +period_ns=6.944",
      "+test=regs +seed=4 +period_ns=6.944",
      "+test=reset_core +seed=5 +period_ns=6.944",
      "+test=reset_reg +seed=6 +period_ns=6.944",
      "+test=reset_reads+reset_order+reset_both +seed=7 +period_ns=6.944",
      "+test=readout +seed=8 +period_ns=6.944",
      "+test=bist +seed=9 +period_ns=6.944",
      "+test=malformed +seed=10 +period_ns=6.944",
      "+test=corners +seed=11 +period_ns=6.944",
      "+test=sweep +seed=12 +period_ns=6.944"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdfe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mdfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
