{
  "top": "godollo_bhs",
  "files": [
    "rtl/bhs_pkg.sv",
    "rtl/bhs_sync.sv",
    "rtl/bhs_reset_sync.sv",
    "rtl/bhs_clock_gate.sv",
    "rtl/bhs_sram_256x64.sv",
    "rtl/bhs_sram_256x48.sv",
    "rtl/bhs_sram_256x32.sv",
    "rtl/bhs_carrier_table.sv",
    "rtl/bhs_front_end.sv",
    "rtl/bhs_header_pattern.sv",
    "rtl/bhs_correlator_lane.sv",
    "rtl/bhs_correlator.sv",
    "rtl/bhs_peak_detector.sv",
    "rtl/bhs_dwell_predictor.sv",
    "rtl/bhs_beam_state_retention.sv",
    "rtl/bhs_beam_state.sv",
    "rtl/bhs_core_registers.sv",
    "rtl/bhs_axi_slave.sv",
    "rtl/godollo_bhs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_godollo_bhs",
    "files": [
      "tb/bhs_bench_pkg.sv",
      "tb/tb_godollo_bhs.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=ticks",
      "+test=desc_hold",
      "+test=loop",
      "+test=writeback",
      "+test=registers",
      "+test=irq_idle",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sweep",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bhs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
