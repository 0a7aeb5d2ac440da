# Single-engine derivative settings

set design_top chios_ofdr_single

# Floorplan: a 3:2 die from the cell area measured on the trial outline of 2,500 um
set die_width 2373.0
set die_height [expr {$die_width * 2.0 / 3.0}]

# Macros: engine A's stage 1 and 2 buffers along the north edge, its stage 3 buffer on the south edge below the
# result buffer, since the whole row no longer fits along one edge
set north_row {
    u_fft_a/u_fb1 RM_IHPSG13_2P_256x32
    u_fft_a/u_fb2 RM_IHPSG13_1P_64x64
}
set south_row {
    u_fft_a/u_fb3 RM_IHPSG13_2P_256x32
}
set south_row_start_x 1300.0

# Macros: window memories west of centre, leaving a channel of about 320 um to the result buffer through which
# engine A's stage 2 logic reaches the stage 3 buffer on the south edge
set window_centre 0.30
set result_buffers {
    u_fft_a/u_result RM_IHPSG13_1P_512x64
}

# ECO: the shift mode budgets each scan input from the mean clock arrival, and chain 0 begins at a flip-flop clocked
# 0.11 ns after it, which missed hold at the fast corner by 0.016 ns. A delay cell after every scan input's buffer
# costs nothing in a 40 ns shift period.
set eco_scan_delay_cell sg13g2_dlygate4sd3_1
