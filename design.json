{
  "top": "pce_top",
  "files": [
    "rtl/pce_sync.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_1p_1024x64.sv",
    "rtl/pce_sram_2p_1024x32.sv",
    "rtl/pce_apb.sv",
    "rtl/pce_regs.sv",
    "rtl/pce_ingress.sv",
    "rtl/pce_matcher.sv",
    "rtl/pce_tstore.sv",
    "rtl/pce_vclock.sv",
    "rtl/pce_delay.sv",
    "rtl/pce_servo.sv",
    "rtl/pce_result.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pce_tb",
    "files": [
      "tb/pce_ref.sv",
      "tb/pce_traffic.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exchanges",
      "+test=disorder",
      "+test=backtoback",
      "+test=restart",
      "+test=apb",
      "+test=apb +seed=3 +pclk_ns=19.8 +pclk_phase_ns=11.3",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +pclk_ns=20.3 +pclk_drift=1",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pce_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mrps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
