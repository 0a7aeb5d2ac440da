# Timing repair

source [file dirname [info script]]/session.tcl
open_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports, then mend slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
if {$port_buffer_distance ne ""} {
    source $flow_dir/port_buffers.tcl
    place_port_buffers
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization

# Mend setup; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization

connect_supplies
report_stage_timing repair
report_stage_area repair
save_stage repair
