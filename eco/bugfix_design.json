{
  "top": "jtp",
  "files": [
    "build/bugfix/src/rtl/jtp.v",
    "build/bugfix/src/rtl/jtp_clock_gate.v",
    "build/bugfix/src/rtl/jtp_control.v",
    "build/bugfix/src/rtl/jtp_factor.v",
    "build/bugfix/src/rtl/jtp_gram.v",
    "build/bugfix/src/rtl/jtp_intake.v",
    "build/bugfix/src/rtl/jtp_lane.v",
    "build/bugfix/src/rtl/jtp_proc.v",
    "build/bugfix/src/rtl/jtp_regport.v",
    "build/bugfix/src/rtl/jtp_regs.v",
    "build/bugfix/src/rtl/jtp_reset_sync.v",
    "build/bugfix/src/rtl/jtp_response.v",
    "build/bugfix/src/rtl/jtp_response_sum.v",
    "build/bugfix/src/rtl/jtp_rsqrt.v",
    "build/bugfix/src/rtl/jtp_solve.v",
    "build/bugfix/src/rtl/jtp_spreader.v",
    "build/bugfix/src/rtl/jtp_spreader_mult.v",
    "build/bugfix/src/rtl/jtp_sram.v",
    "build/bugfix/src/rtl/jtp_sync2.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jtp_tb",
    "files": [
      "build/bugfix/src/tb/jtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bugfix/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=underrun",
      "+test=frame",
      "+test=users",
      "+test=drop",
      "+test=power",
      "+test=regs",
      "+test=range",
      "+test=gain",
      "+test=gain_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bugfix/src/model/jtp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jtp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
