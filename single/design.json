{
  "top": "chios_ofdr_single",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_1p_256x32.v",
    "rtl/lib/sram_1p_64x64.v",
    "rtl/lib/sram_1p_512x64.v",
    "rtl/lib/sram_2p_256x32.v",
    "rtl/lib/sram_2p_512x32.v",
    "rtl/tracking/tracking.v",
    "rtl/tracking/tracking_cordic.v",
    "rtl/timing/timing_unit.v",
    "rtl/timing/timing_divider.v",
    "rtl/timing/timing_prefix_adder.v",
    "rtl/beat_delay/beat_delay.v",
    "rtl/resampler/resampler.v",
    "rtl/window/window_unit.v",
    "rtl/readout/readout.v",
    "rtl/readout/readout_separate.v",
    "rtl/sequencer/sequencer.v",
    "rtl/axi/axi_slave.v",
    "rtl/chios_ofdr_single.v",
    "rtl/fft/fft_engine.v",
    "rtl/fft/fft_butterfly.v",
    "rtl/fft/fft_dual_port_stage.v",
    "rtl/fft/fft_paired_stage.v",
    "rtl/fft/fft_flop_stages.v",
    "rtl/fft/fft_twiddle.v",
    "rtl/fft/fft_twiddle_diagonal.v",
    "rtl/fft/fft_result_control.v",
    "rtl/fft/fft_twiddle_rom.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "aclk",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_chios_ofdr_single",
    "files": [
      "tb/stimulus_player.sv",
      "tb/axi_lite_master.sv",
      "tb/dma_sink_single.sv",
      "tb/tb_chios_ofdr_single.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=sweeps",
      "+test=backpressure",
      "+test=backpressure +ready=40 +verilator+seed+2",
      "+test=window",
      "+test=clamps",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=restarts",
      "+test=axi",
      "+test=skip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chios_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
