# Release 1.4 settings
#
# Release 1.3's settings, with spare cell islands and the ports buffered at their pins.

source [file dirname [info script]]/release_1_3.tcl

# Spare islands: cells of one island, packed into four rows of about 28 um
set spare_prefix spare
set spare_island {
    sg13g2_inv_1         3
    sg13g2_inv_4         1
    sg13g2_nand2_1       3
    sg13g2_nor2_1        3
    sg13g2_a21oi_1       2
    sg13g2_o21ai_1       2
    sg13g2_a22oi_1       2
    sg13g2_mux2_1        2
    sg13g2_xor2_1        1
    sg13g2_buf_2         2
    sg13g2_dlygate4sd3_1 2
    sg13g2_sdfrbp_1      2
    sg13g2_antennanp     2
    sg13g2_tielo         8
    sg13g2_tiehi         1
}
set spare_flop sg13g2_sdfrbp_1
set spare_island_rows 4
set spare_tie_fanout 8

# Spare islands: a regular grid, and a finer one over the control units' regions
set spare_grid {300.0 300.0}
set spare_dense_pitch 150.0
set spare_edge_clearance 50.0
set spare_island_spacing 60.0

# Control units' regions in um, the 5th to 95th percentile of their cells in Release 1.3's layout
# (scripts/unit_regions.tcl)
set spare_dense_regions {
    axi              {588 575 1105 673}
    sequencer        {384 522 1055 911}
    readout          {2352 790 2862 1138}
    timing           {38 707 442 945}
    result_control_a {1070 956 2359 1062}
    result_control_b {1076 877 2329 960}
}
set spare_aclk_regions {
    {588 575 1105 673}
}

# Port buffers at most 20 um beyond the row nearest their pins, box to box, which the die's margin puts about 20 um
# from the pin; the north macros' halos leave clk and rst_n none nearer than 132 um
set port_buffer_distance 20.0

# The scan inputs' buffers now stand at the pins, and scan_in[1] reached its first flip-flop 0.027 ns short of hold at
# the fast corner in shift mode, which the functional constraints leave to no repair: a delay cell follows each
set eco_scan_delay_cell sg13g2_dlygate4sd3_1
