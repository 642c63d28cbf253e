{
  "top": "caloocan_rx",
  "files": [
    "rtl/caloocan_rx_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/acs_best_state.sv",
    "rtl/acs_unit.sv",
    "rtl/axi_slave.sv",
    "rtl/bank_clock_gate.sv",
    "rtl/cfg_bridge.sv",
    "rtl/channelizer.sv",
    "rtl/channelizer_filter.sv",
    "rtl/channelizer_transform.sv",
    "rtl/coef_port.sv",
    "rtl/complex_multiplier.sv",
    "rtl/context_port.sv",
    "rtl/cordic_angle.sv",
    "rtl/core_regs.sv",
    "rtl/decoder.sv",
    "rtl/decoder_branch.sv",
    "rtl/decoder_context.sv",
    "rtl/decoder_output.sv",
    "rtl/decoder_overlap.sv",
    "rtl/decoder_sig.sv",
    "rtl/decoder_traceback.sv",
    "rtl/demod_deinterleaver.sv",
    "rtl/demod_demapper.sv",
    "rtl/demod_scaler.sv",
    "rtl/demod_sine_table.sv",
    "rtl/demodulator.sv",
    "rtl/fft_engine.sv",
    "rtl/mac_output.sv",
    "rtl/region_clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/ring_writer.sv",
    "rtl/sample_fifo.sv",
    "rtl/scheduler.sv",
    "rtl/soft_buffer.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/sram_sp_256x16.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_correlator.sv",
    "rtl/sync_detector.sv",
    "rtl/sync_queue.sv",
    "rtl/caloocan_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_cfg",
      "period_ns": 13.888,
      "target_ns": 13.888
    },
    {
      "port": "clk_adc",
      "period_ns": 62.5,
      "target_ns": 62.5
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
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caloocan_rx_tb",
    "files": [
      "tb/caloocan_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lone",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_adc",
      "+test=reset_min",
      "+test=mac_stall",
      "+test=tx_active",
      "+test=tx_sweep",
      "+test=coef_swap",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/caloocan_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
