# Power grid

source [file dirname [info script]]/session.tcl
open_stage pins

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay rails on Metal1 and the block's supply pins on TopMetal1
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
lassign $supply_stripe layer width pitch offset
add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Add the Metal5 stripes as a grid of their own, after the rails' stacked vias, which a stripe of the same grid would
# block. Each stripe is centred on a rail of its own net, ground first on the rail at the core's lower edge.
lassign [site_size] site_width row_height
define_pdn_grid -name stripe_grid -voltage_domains CORE
add_pdn_stripe -grid stripe_grid -layer $core_stripe_layer -width $core_stripe_width \
    -pitch [expr {$core_stripe_pitch_rows * $row_height}] \
    -offset [expr {$core_stripe_offset_rows * $row_height - $core_stripe_width / 2.0}] \
    -spacing [expr {($core_stripe_spacing_rows | 1) * $row_height - $core_stripe_width}] -starts_with GROUND
add_pdn_connect -grid stripe_grid -layers [list $core_stripe_layer TopMetal1]

# Cross the SRAMs' upright Metal4 supply pins with denser Metal5 stripes
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -grid_over_boundary
lassign $macro_stripe layer width pitch offset
add_pdn_stripe -grid sram_grid -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $layer]
add_pdn_connect -grid sram_grid -layers [list $layer TopMetal1]

pdngen

save_stage pdn
