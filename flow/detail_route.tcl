# Detailed routing

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
open_stage global_route

detailed_route -output_drc $report_dir/detail_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# The open timer extracts the routed design from its DEF for a repair on sign-off's basis
save_stage detail_route [expr {$eco_basis eq "signoff"}]
