# Extraction of the routed design for the post-route repair on sign-off's basis

source [file dirname [info script]]/session.tcl
open_report_stage detail_route
extract_cut_parasitics $build_dir/eco_basis.spef
puts "flow: eco_extract wrote $build_dir/eco_basis.spef"
