# Detailed placement

source [file dirname [info script]]/session.tcl
open_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage_timing detail_place
report_stage_area detail_place
save_stage detail_place 1

# Estimate congestion by a global route that the database does not keep
global_route -allow_congestion -congestion_report_file $report_dir/detail_place.congestion.rpt
