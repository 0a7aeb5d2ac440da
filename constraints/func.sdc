# Chios-OFDR functional constraints

# Clocks
# Both clocks arrive aligned at the pins and every aclk edge falls on a clk edge, so the paths between them are timed as
# ordinary synchronous paths in both directions.
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name aclk -period 15.625 [get_ports aclk]

set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -setup 0.47 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
# Hold scan_en and scan_mode low, so that every flip-flop loads its D input and both resets pass through their
# synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Measure budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

# ADC streams
set adc_inputs [get_ports {adc_x[*] adc_y[*] adc_i[*] adc_q[*]}]
set_input_delay {*}$core_clock -min 0.0 $adc_inputs
set_input_delay {*}$core_clock -max 3.1 $adc_inputs

# Sweep and laser sync
set sweep_inputs [get_ports {sweep_active sweep_sync}]
set_input_delay {*}$core_clock -min 0.0 $sweep_inputs
set_input_delay {*}$core_clock -max 3.5 $sweep_inputs

# Readout to the DMA
set readout_inputs [get_ports dma_ready]
set readout_outputs [get_ports {dma_data[*] dma_frame[*] dma_valid dma_last}]
set_input_delay {*}$core_clock -min 0.0 $readout_inputs
set_input_delay {*}$core_clock -max 3.9 $readout_inputs
set_output_delay {*}$core_clock -min 0.0 $readout_outputs
set_output_delay {*}$core_clock -max 3.9 $readout_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$bus_clock -min 0.0 $axi_inputs
set_input_delay {*}$bus_clock -max 7.0 $axi_inputs
set_output_delay {*}$bus_clock -min 0.0 $axi_outputs
set_output_delay {*}$bus_clock -max 7.0 $axi_outputs

# Resets
# Bound each reset to one period of its own clock on the way to its synchronizer, and cut its hold check. The reset
# pins change at any time, and the synchronizer samples them in both directions, so its second stage absorbs any
# arrival.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 15.625 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Scan chains
# Clock the scan ports only so that none is reported unclocked, and cut their paths. With scan_en low no flip-flop
# loads its scan input, and the SoC ignores scan_out.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay 0.0 -clock clk $core_scan_in
set_input_delay 0.0 -clock aclk [get_ports {scan_in[7]}]
set_output_delay 0.0 -clock clk $core_scan_out
set_output_delay 0.0 -clock aclk [get_ports {scan_out[7]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
