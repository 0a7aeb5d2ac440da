# Global placement

source [file dirname [info script]]/session.tcl
open_stage scan_swap

# Give each tied pin a tie cell of its own
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# Lay the spare islands, on a level that has them, so that the placer puts the cells around them
if {$spare_island ne ""} {
    source $flow_dir/spares.tcl
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing global_place
report_stage_area global_place
save_stage global_place
