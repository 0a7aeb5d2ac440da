# Release 1.3 settings
#
# The block's floorplan, outline, macros and pins. The post-route repair times on sign-off's basis: the open timer's
# extraction with each cut's resistance, scaled per corner, and sign-off's standard-cell Liberty.

set eco_basis signoff

# Every signal pin where Release 1.1's abstract has it
set pin_table release_1_3/pins_1_1.txt

# SRAM taps: never on an earlier tap's trim buffers, up to eight trims, and every lead checked once the tree stands
set sram_tap_strict 1
set sram_trim_limit 8
