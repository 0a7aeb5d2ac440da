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

# Macros: window memories west of centre, clear of the result buffer
set window_centre 0.36
set result_buffers {
    u_fft_a/u_result RM_IHPSG13_1P_512x64
}
