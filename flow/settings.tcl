# Flow settings

# Design and kit
set design_top $::env(DESIGN_TOP)
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Take the technology LEF of the open flow's platform, which sign-off reads too, because the kit's own copy names its
# TopMetal via rules otherwise and its DEF does not read back there
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs [lmap master $sram_masters { string cat $kit_ref/sg13g2_sram/lef/$master.lef }]

# Timing corners
set corners {slow fast}
set corner_libs(slow) [concat $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap master $sram_masters { string cat $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
# The SRAMs are characterised at -55 C for the fast corner; no -40 C view exists
set corner_libs(fast) [concat $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [lmap master $sram_masters { string cat $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set setup_corner slow

# Libraries of the timing reports and the views: sign-off's standard-cell Liberty, the open flow platform's copy
# (release 0.1.3), with the SRAMs' own. The kit's release 0.1.4, which repair reads, gives each input pin a
# capacitance range, and its tables read the block's worst setup path 0.27 ns slower than sign-off.
foreach corner $corners {
    set report_libs($corner) [lmap lib $corner_libs($corner) {
        expr {[string match */sg13g2_stdcell_* $lib] ? "$platform_dir/lib/[file tail $lib]" : $lib}
    }]
}
set wire_rc_file $platform_dir/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
# A level that keeps its port buffers at the pins gives their largest distance in um, and their cells' name prefix
set port_buffer_distance ""
set port_buffer_prefix port
set port_buffer_reach 200.0
set port_clock_names {clk aclk}
set port_clock_buffer sg13g2_buf_8

# Floorplan: a 3:2 die, fixed at RTL freeze from measured area
set die_width 2910.0
set die_height [expr {$die_width * 2.0 / 3.0}]
set core_margin 20.0
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_tracks {
    TopMetal1 {1.46 2.28 1.46 2.28}
    TopMetal2 {2.0 4.0 2.0 4.0}
}

# Macros: rows of FFT feedback buffers along the north and south edges
set macro_halo 40.0
set row_start_x 250.0
set north_row_start_x $row_start_x
set south_row_start_x $row_start_x
set row_gap 60.0
set north_row {
    u_fft_a/u_fb1 RM_IHPSG13_2P_256x32
    u_fft_a/u_fb2 RM_IHPSG13_1P_64x64
    u_fft_a/u_fb3 RM_IHPSG13_2P_256x32
}
set south_row {
    u_fft_b/u_fb1 RM_IHPSG13_2P_256x32
    u_fft_b/u_fb2 RM_IHPSG13_1P_64x64
    u_fft_b/u_fb3 RM_IHPSG13_2P_256x32
}

# Macros: window memories at the centre-west, result buffers at the centre-east
set window_delay {u_window/u_delay RM_IHPSG13_2P_512x32}
set window_coefficients {
    u_window/u_coef_lo RM_IHPSG13_1P_256x32
    u_window/u_coef_hi RM_IHPSG13_1P_256x32
}
set window_centre 0.40
set window_channel 240.0
set coefficient_gap 80.0
set result_buffers {
    u_fft_a/u_result RM_IHPSG13_1P_512x64
    u_fft_b/u_result RM_IHPSG13_1P_512x64
}
set result_east_logic 200.0
set readout_channel 300.0

# Pins: port patterns by edge and stretch of that edge
set pin_regions {
    adc_*     west  whole
    sweep_*   north west_end
    clk       north centre
    rst_n     north centre
    dma_*     east  whole
    s_axi_*   east  whole
    aclk      east  whole
    aresetn   east  whole
    scan_*    south west_end
}
# A level that keeps a released abstract's pins names its table here (scripts/lef_pins.py table); else the pins are
# placed by region
set pin_table ""
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set pin_corner_avoidance 30.0
set clock_pin_span 100.0

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set core_stripe_layer Metal5
set core_stripe_width 2.0
set core_stripe_pitch_rows 26
set core_stripe_offset_rows 6
set core_stripe_spacing_rows 7
set macro_stripe {Metal5 1.6 12.0 2.0}
set supply_stripe {TopMetal1 6.0 75.6 13.6}
set supply_pin_layers {TopMetal1}
set macro_supply_pins {
    {^VDD!$}      VDD
    {^VDDARRAY!$} VDD
    {^VSS!$}      VSS
}

# Scan: each plain flip-flop and its scan twin
set scan_enable_port scan_en
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan: the clock gate and its test enable pin
set clock_gates {sg13g2_slgcp_1 SCE}

# Scan: chains by clock, stitched along bands of placement, with chain numbers in this order
set scan_chains {clk 7 aclk 1}
set scan_band_height 30.0
set reset_synchronizers {u_core_reset_sync u_axi_reset_sync}
set scan_out_buffer sg13g2_buf_2
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_fanout 8

# Clock tree: leaf clusters within the fanout limit, and SRAM clock pins taken from the tree ahead of the registers
set cts_cluster_size 8
set cts_max_skew 0.25
# Largest leaf cluster in um and the tree's buffer cells, where a level sets them; the tree builder's own otherwise
set cts_cluster_diameter ""
set cts_buffers ""
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead 0.25
set sram_clock_lead_min 0.20
set sram_clock_lead_max 0.29
set sram_tap_buffer sg13g2_buf_4
set sram_tap_delay 0.12
set sram_tap_wire_delay 0.0003
set sram_tap_reaches {400.0 800.0 1600.0}
set sram_tap_tries 8
set sram_trim_buffer sg13g2_buf_1
set sram_trim_limit 4
# A strict level keeps each SRAM's tap off the trim buffers of the taps before it and stops the stage if a lead ends
# outside its window once the tree stands; Releases 1.0 to 1.2 were built without
set sram_tap_strict 0
set sram_clock_lead_tolerance 0.05
# Routing made the 1.45 mm wire from a tap at engine A's clock gate to its SRAM 0.28 ns faster than the placement
# estimate (Release 1.3, closure record): a strict level credits a tap at its gate with that much per um
set sram_tap_gate_wire_credit 0.00019

# Clock tree: trees delayed at their root to the first clock's mean arrival by buffers, while the gap passes half the
# delay of one. Delay cells would match at the slow corner only, since they scale unlike the tree's buffers.
set balanced_clocks {clk aclk}
set clock_delay_buffer sg13g2_buf_2
set clock_delay_step 0.04

# Routing layers for signals and clocks
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}

# Antenna repair after global routing
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 20

# Global placement
set place_density 0.68

# Spare cell islands, on a level that has them: master and count of each island's cells, empty on the others
set spare_island ""
set spare_prefix ""

# Timing repair
set setup_margin 0.05
# Hold into the SRAMs, whose input hold reaches 1.04 ns at the slow corner, needs this margin after routing
set hold_margin 0.1
set repair_max_utilization 80

# Post-route hold target at the fast corner, on extracted wires. Routing left the SRAM data inputs at 0.049 ns of the
# 0.1 ns that repair had given them, and the sign-off read 0.007 ns less than the flow on the same layout, so the ECO
# restores the full margin.
set eco_hold_margin 0.1

# Delay cell put after each scan input's buffer by the ECO, where a level asks for it
set eco_scan_delay_cell ""
set slew_margin 10
set cap_margin 10

# Fill and extraction
# Decaps take every gap of four sites or more. The filler step takes the widest cell that fits, so the fill cells of
# four and eight sites stay out of the list. Abutted to any cell, their Metal1 keeps at least 0.235 um from the
# neighbour's, against 0.18 um for rule M1.b, while no signal is routed on Metal1.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
# Supply capacitance of each decap in fF, from the kit's typical models at 1.2 V and 1 MHz
# (tests/cases/decap/decap_cap.spice)
set decap_capacitance {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# Resistance in ohms of one cut of each via layer, from the technology LEF's cut layers, for the extraction of the
# reports and the views. Sourcing the wire values that placement and repair estimate with leaves the cut layers at a
# ten-thousandth of that (Cont aside), and the extraction reads it from the layers.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Reports and views: time the slow corner at 1.12 and the fast corner at 0.88 of the extracted capacitance, as
# sign-off does. The ECO's repair reads the router's nominal extraction at both corners (router), as Releases 1.0 to
# 1.2 were built, or the open timer's extraction with sign-off's Liberty, cuts and scale (signoff).
set corner_cap_scale {slow 1.12 fast 0.88}
set eco_basis router

# Checks on the placed design
set utilization_max 70.0
set report_path_count 20

# Settings of another level built by the same scripts
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
