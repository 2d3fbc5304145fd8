{
  "top": "regen",
  "files": [
    "rtl/regen_sync.sv",
    "rtl/regen_reset_sync.sv",
    "rtl/regen_clock_gate.sv",
    "rtl/regen_clock_mux.sv",
    "rtl/regen_occ.sv",
    "rtl/regen_cdc_fifo.sv",
    "rtl/regen_regs.sv",
    "rtl/regen_ring.sv",
    "rtl/regen_ingress.sv",
    "rtl/regen_window.sv",
    "rtl/regen_nco.sv",
    "rtl/regen_sched.sv",
    "rtl/regen_coef_ram.sv",
    "rtl/regen_coef_bank.sv",
    "rtl/regen_filter.sv",
    "rtl/regen_slope.sv",
    "rtl/regen_loop.sv",
    "rtl/regen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_smp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "regen_tb",
    "files": [
      "tb/regen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +then=resume_free +then_case=hold +then2=restart_free +then2_case=hold",
      "+test=pauses +case=workload +seed=2 +samples=300 +then=resume_free +then_case=hold +then2=restart_free +then2_case=hold",
      "+test=coef +case=hold +then=mute_traffic +then2=restart_mute +then2_case=hold",
      "+test=underrun +case=underrun +then=resume_steps +then_case=hold +then2=restart_gap +then2_case=hold",
      "+test=reset_core +case=workload +seed=3 +samples=120 +then=mute_resets +then2=restart_resets +then2_case=hold",
      "+test=reset_cfg +case=clamp +seed=4 +samples=120 +then=resume_resets +then_case=hold +then2=restart_resets +then2_case=hold",
      "+test=reset_smp +case=rowedge +seed=5 +samples=120 +loop_case=latency4 +then=mute_smp_reset",
      "+test=reset_all +case=saturate +seed=6 +samples=120 +then=resume_mute +then_case=hold +then2=restart_mute +then2_case=hold",
      "+test=axi +seed=7",
      "+test=latency +case=latency14 +seed=8 +smp_drift_ppm=2000 +then=resume_paced +then_case=hold +then2=restart_free +then2_case=hold",
      "+test=scan +case=workload +seed=9 +samples=120 +then=resume_race +then_case=hold +then2=restart_gap +then2_case=hold",
      "+test=backlog +case=rolloff1 +seed=10 +samples=200 +then=mute +then_case=mute +then2=symbol_deadline +then2_case=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/regen_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
