{
  "top": "jtp",
  "files": [
    "rtl/jtp.v",
    "rtl/jtp_clock_gate.v",
    "rtl/jtp_control.v",
    "rtl/jtp_factor.v",
    "rtl/jtp_gram.v",
    "rtl/jtp_intake.v",
    "rtl/jtp_lane.v",
    "rtl/jtp_proc.v",
    "rtl/jtp_regport.v",
    "rtl/jtp_regs.v",
    "rtl/jtp_reset_sync.v",
    "rtl/jtp_response.v",
    "rtl/jtp_response_sum.v",
    "rtl/jtp_rsqrt.v",
    "rtl/jtp_solve.v",
    "rtl/jtp_spreader.v",
    "rtl/jtp_spreader_mult.v",
    "rtl/jtp_sram.v",
    "rtl/jtp_sync2.v"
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
      "tb/jtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jtp_model.py",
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