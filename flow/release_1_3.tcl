# Release 1.3 settings
#
# The block's floorplan, outline, macros and pins. The post-route repair times on sign-off's basis: the open timer's
# extraction with each cut's resistance, scaled per corner, and sign-off's standard-cell Liberty.

set eco_basis signoff
