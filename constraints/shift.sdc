# Chios-OFDR scan shift constraints

# Clocks
# The tester shifts both clocks at 25 MHz, in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

set_clock_uncertainty -setup 1.2 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode
# Hold scan_en and scan_mode high, so that every flip-flop loads its scan input and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Measure budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

# Scan chains, 0 to 6 on clk and 7 on aclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_scan_in [get_ports {scan_in[7]}]
set bus_scan_out [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$core_clock -max 8.0 $core_scan_in
set_input_delay {*}$bus_clock -min 0.0 $bus_scan_in
set_input_delay {*}$bus_clock -max 8.0 $bus_scan_in
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$core_clock -max 8.0 $core_scan_out
set_output_delay {*}$bus_clock -min 0.0 $bus_scan_out
set_output_delay {*}$bus_clock -max 8.0 $bus_scan_out

# Resets
# Bound rst_n and aresetn to one shift period and cut their hold and removal checks. The bypassed synchronizers hand
# them straight to the clears, and the tester holds them steady while the chains shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Functional ports
# Clock the functional ports only so that none is reported unclocked, and cut their paths. While scan_en is high every
# flip-flop loads its scan input, and the SoC ignores these outputs.
set core_inputs [get_ports {adc_x[*] adc_y[*] adc_i[*] adc_q[*] sweep_active sweep_sync dma_ready}]
set core_outputs [get_ports {dma_data[*] dma_frame[*] dma_valid dma_last}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set_input_delay 0.0 -clock clk $core_inputs
set_input_delay 0.0 -clock aclk $axi_inputs
set_output_delay 0.0 -clock clk $core_outputs
set_output_delay 0.0 -clock aclk $axi_outputs
set_false_path -from $core_inputs
set_false_path -from $axi_inputs
set_false_path -to $core_outputs
set_false_path -to $axi_outputs
