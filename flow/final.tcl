# Fill and final database

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
open_stage eco

# Fill the rows with decaps, and the gaps too narrow for one with plain fill
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Count the decaps and their capacitance
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance $master]} {
        dict incr decaps $master
    }
}
set decap_total 0.0
set report [open $report_dir/final.decap.rpt w]
dict for {master count} $decaps {
    set decap_total [expr {$decap_total + $count * [dict get $decap_capacitance $master]}]
    puts $report "$master $count"
}
puts $report [format "capacitance_nf %.3f" [expr {$decap_total / 1e6}]]
close $report
puts [format "flow: final has %s decaps, %.2f nF" [tcl::mathop::+ {*}[dict values $decaps]] [expr {$decap_total / 1e6}]]

# Write the database, the DEF and the netlist
save_stage final 1
write_verilog $build_dir/final.v
puts "flow: wrote $build_dir/final.v"
