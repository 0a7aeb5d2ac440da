# Global routing

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
open_stage cts_repair

# Route with no overflow allowed, and keep the congestion report
global_route -congestion_report_file $report_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# Balance the clocks again on the routed wires, which the placement's estimates price too high on the long clk tree,
# by taking delay buffers off the root of a tree that arrives late
set reference [lindex $balanced_clocks 0]
foreach clock [lrange $balanced_clocks 1 end] {
    set removed 0
    while {[register_mean $clock] - [register_mean $reference] > $clock_delay_step} {
        set delays [lmap inst [[ord::get_db_block] getInsts] {
            expr {[string match ${clock}_delay* [$inst getName]] ? [$inst getName] : [continue]}
        }]
        if {![llength $delays]} break
        global_route -start_incremental
        remove_buffers [lindex $delays 0]
        global_route -end_incremental
        estimate_parasitics -global_routing
        incr removed
    }
    puts [format "flow: took %d delay buffers off %s, %.3f ns behind %s on average" $removed $clock \
        [expr {[register_mean $clock] - [register_mean $reference]}] $reference]
}

# Mend setup and hold on the routed wires, and route again what the repair moved
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Protect long nets with diodes, then legalize the diodes
set violations [check_antennas -report_file $report_dir/global_route.antenna.rpt]
puts "flow: global_route has $violations antenna violations before repair"
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
connect_supplies
set violations [check_antennas -report_file $report_dir/global_route.antenna.rpt]
puts "flow: global_route has $violations antenna violations after repair"

estimate_parasitics -global_routing
report_stage_timing global_route
report_stage_area global_route
save_stage global_route
