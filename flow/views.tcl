# Hand-off views of the routed block

source [file dirname [info script]]/session.tcl
set corner $::env(FLOW_VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read this corner's libraries alone
# Each corner's model is written in a session of its own. With both corners loaded, the fast model took the slow
# corner's minimum periods.
if {![info exists corner_libs($corner)]} {
    error "flow: no corner $corner"
}
puts "flow: $corner corner, reading final"
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final.odb

# Write the shift constraints alone, in a session that holds no other mode's constraints
if {[info exists ::env(FLOW_VIEW_MODE)] && $::env(FLOW_VIEW_MODE) eq "shift"} {
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/${design_top}_shift.sdc
    puts "flow: wrote $view_dir/${design_top}_shift.sdc"
    exit
}

# Read the functional constraints and the extracted wires
# The constraints are read unchanged. The driving cell that they set on clk and aclk does not enter the model, which
# came out the same with it and without it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Take off the constraints' on-chip-variation derates, which the model would fold into its setup and hold tables
# but not into its clock-to-output arcs. The SoC applies its own derate to the model.
unset_timing_derate

# Write the timing model
set model $view_dir/${design_top}_$corner.lib
write_timing_model -library_name $design_top -cell_name $design_top $model
puts "flow: wrote $model"

# Write the abstract and the functional constraints once, with the slow corner
if {$corner eq $setup_corner} {
    write_abstract_lef $view_dir/$design_top.lef
    puts "flow: wrote $view_dir/$design_top.lef"
    write_sdc $view_dir/${design_top}_func.sdc
    puts "flow: wrote $view_dir/${design_top}_func.sdc"
}

