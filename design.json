{
  "top": "qam_analyzer",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/prefix_adder.sv",
    "rtl/signed_multiplier.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/capture_write.sv",
    "rtl/capture_read.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/matched_filter.sv",
    "rtl/timing_recovery.sv",
    "rtl/symbol_slicer.sv",
    "rtl/carrier_loop.sv",
    "rtl/lms_equalizer.sv",
    "rtl/symbol_store.sv",
    "rtl/lsq_fitter.sv",
    "rtl/pass_sequencer.sv",
    "rtl/axil_registers.sv",
    "rtl/qam_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_axi",
      "period_ns": 14.814,
      "target_ns": 14.814
    },
    {
      "port": "clk_sample",
      "period_ns": 16.27,
      "target_ns": 16.27
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qam_analyzer_tb",
    "files": [
      "tb/qam_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modulation",
      "+test=offsets",
      "+test=channel",
      "+test=slow_rate",
      "+test=phase_start",
      "+test=backpressure",
      "+test=phases",
      "+test=resets",
      "+test=reset_sweep",
      "+test=capture",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/analyzer.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qam_analyzer.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}