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
