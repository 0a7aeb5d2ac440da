rtl/lib/clock_gate.v
rtl/lib/reset_sync.v
rtl/lib/sram_1p_256x32.v
rtl/lib/sram_1p_64x64.v
rtl/lib/sram_1p_512x64.v
rtl/lib/sram_2p_256x32.v
rtl/lib/sram_2p_512x32.v
rtl/tracking/tracking.v
rtl/tracking/tracking_cordic.v
rtl/timing/timing_unit.v
rtl/timing/timing_divider.v
rtl/timing/timing_prefix_adder.v
rtl/beat_delay/beat_delay.v
rtl/resampler/resampler.v
rtl/window/window_unit.v
rtl/readout/readout.v
rtl/readout/readout_separate.v
rtl/sequencer/sequencer.v
rtl/axi/axi_slave.v
rtl/chios_ofdr.v
rtl/fft/fft_engine.v
rtl/fft/fft_butterfly.v
rtl/fft/fft_dual_port_stage.v
rtl/fft/fft_paired_stage.v
rtl/fft/fft_flop_stages.v
rtl/fft/fft_twiddle.v
rtl/fft/fft_twiddle_diagonal.v
rtl/fft/fft_result_control.v
rtl/fft/fft_twiddle_rom.v
