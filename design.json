{
  "top": "clogher_odm",
  "files": [
    "rtl/odm_mul.sv",
    "rtl/odm_adder.sv",
    "rtl/odm_sync.sv",
    "rtl/odm_reset_sync.sv",
    "rtl/odm_clock_gate.sv",
    "rtl/odm_sram_sp256x32.sv",
    "rtl/odm_sram_dp256x32.sv",
    "rtl/odm_sram_sp256x64.sv",
    "rtl/odm_link.sv",
    "rtl/odm_ahb_bridge.sv",
    "rtl/odm_csr.sv",
    "rtl/odm_sequencer.sv",
    "rtl/odm_tail_rotate.sv",
  "rtl/odm_tail_store.sv",
  "rtl/odm_ingress.sv",
    "rtl/odm_phase_rom.sv",
    "rtl/odm_fft_lane.sv",
    "rtl/odm_fft.sv",
    "rtl/odm_estimator_divider.sv",
    "rtl/odm_estimator.sv",
    "rtl/odm_ldl.sv",
    "rtl/odm_egress.sv",
    "rtl/clogher_odm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odm_tb",
    "files": [
      "tb/odm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=cases +case=basic,delay32,residual,clean_trials,strong_tail",
      "+test=cases +case=offset38,quiet,near_tie",
      "+test=cases +case=drift,reg",
      "+test=cases +case=whole,hot,illcond,fade16,full_tail",
      "+test=cases +case=framing,framing_tlast",
      "+test=backpressure +case=offset38 +seed=2",
      "+test=busy +case=workload",
      "+test=ahb +case=workload +blocks=2",
      "+test=reset_core +case=whole +seed=3",
      "+test=reset_ahb +case=workload +blocks=2 +seed=4",
      "+test=reset_both +case=workload +blocks=2 +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/odm.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clogher_odm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-level Intellectual Property Obfuscation via Decoy Constants"
    ]
  }
}