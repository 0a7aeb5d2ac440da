# Timing repair after the clock tree

source [file dirname [info script]]/session.tcl

# Read the constraints again with the tree built, since the port budgets follow it
set ::clock_tree_built 1
open_stage cts
estimate_parasitics -placement

# Mend slew and capacitance on the new clock and tap nets, then setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_tree cts_repair
report_stage_timing cts_repair
report_stage_area cts_repair
save_stage cts_repair
