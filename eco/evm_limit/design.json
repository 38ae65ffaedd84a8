{
  "top": "qam_analyzer",
  "files": [
    "build/evm_limit/source/rtl/sync_bits.sv",
    "build/evm_limit/source/rtl/reset_sync.sv",
    "build/evm_limit/source/rtl/clock_gate.sv",
    "build/evm_limit/source/rtl/sram_2p_512x32.sv",
    "build/evm_limit/source/rtl/sram_1p_512x32.sv",
    "build/evm_limit/source/rtl/capture_write.sv",
    "build/evm_limit/source/rtl/capture_read.sv",
    "build/evm_limit/source/rtl/farrow_interpolator.sv",
    "build/evm_limit/source/rtl/matched_filter.sv",
    "build/evm_limit/source/rtl/timing_recovery.sv",
    "build/evm_limit/source/rtl/symbol_slicer.sv",
    "build/evm_limit/source/rtl/carrier_loop.sv",
    "build/evm_limit/source/rtl/lms_equalizer.sv",
    "build/evm_limit/source/rtl/symbol_store.sv",
    "build/evm_limit/source/rtl/lsq_fitter.sv",
    "build/evm_limit/source/rtl/pass_sequencer.sv",
    "build/evm_limit/source/rtl/axil_registers.sv",
    "build/evm_limit/source/rtl/qam_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_axi",
      "period_ns": 17.02,
      "target_ns": 17.02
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
      "build/evm_limit/source/tb/qam_analyzer_tb.sv"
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
