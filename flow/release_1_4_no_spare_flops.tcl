# Release 1.4 without spare flip-flops
#
# A measurement, not a release: Release 1.4's settings with the islands' two flip-flops left out, and one tie-low cell
# less for the four inputs each of them tied, to weigh what the spare flip-flops cost in power and clock insertion.

source [file dirname [info script]]/release_1_4.tcl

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
    sg13g2_antennanp     2
    sg13g2_tielo         7
    sg13g2_tiehi         1
}
