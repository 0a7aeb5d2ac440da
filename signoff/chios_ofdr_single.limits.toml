# Chios-OFDR single-engine derivative sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# Planned at first as about 73,000 cells (a third fewer than 110,000), the bound twice that; the specification's
# Sizing section corrects the plan to about 104,000 from the first synthesis (103,558 cells), which stays under it
cells = 147000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 128 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

# AXI4-Lite clock, 64 MHz, synchronous 2:1 with clk
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.47]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC streams from the adjacent deserializer
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.1]

# Sweep and laser sync
[[timing.port]]
name = "sweep_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# Readout to the DMA
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# AXI4-Lite, on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# Scan chain ports, a fifth of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained run with one engine: resampled samples per delivered frame
[[goal]]
figure = "bench_samples_per_frame"
max = 512

# Outline: a 3:2 die of 2,373 by 1,582 um (3,754,086 um2), derived in the specification's Floorplan section from the
# cell area after the clock tree and repair on the trial outline, at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 3755000
