# Hand-off views of the routed block

source [file dirname [info script]]/session.tcl
set corner $::env(FLOW_VIEW_CORNER)
set mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : "func"}]
set view_dir $build_dir/views
file mkdir $view_dir

# Read this corner's libraries alone
# Each corner's model is written in a session of its own. With both corners loaded, the fast model took the slow
# corner's minimum periods.
if {![info exists report_libs($corner)]} {
    error "flow: no corner $corner"
}
puts "flow: $mode mode at the $corner corner, reading final"
foreach lib $report_libs($corner) {
    read_liberty $lib
}
read_physical_libraries
read_def $build_dir/final.def

# Read the mode's constraints and this corner's part of the final report's extraction, scaled as sign-off scales it
# The constraints are read unchanged. The driving cell that they set on clk and aclk does not enter the model, which
# came out the same with it and without it.
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc constraints/shift.sdc
    set library ${design_top}_shift
} else {
    read_sdc $::env(FLOW_SDC)
    set library $design_top
}
set_propagated_clock [all_clocks]
set session_dir $build_dir/view_sessions/${mode}_$corner
read_spef [corner_spef $build_dir/final.spef $corner $session_dir]

# Write the timing model
# The constraints' 5% on-chip-variation derates stay on. The model folds them into its setup and hold tables, as
# sign-off times the block, but writes its clock-to-output arcs underated, so the SoC derates the model's cell delays
# and not its checks.
set model $view_dir/${library}_$corner.lib
write_timing_model -library_name $library -cell_name $design_top $model
puts "flow: wrote $model"

# Write the abstract and each mode's constraints once, with the slow corner
if {$corner eq $setup_corner} {
    if {$mode eq "shift"} {
        write_sdc $view_dir/${design_top}_shift.sdc
        puts "flow: wrote $view_dir/${design_top}_shift.sdc"
    } else {
        write_abstract_lef $view_dir/$design_top.lef
        puts "flow: wrote $view_dir/$design_top.lef"
        write_sdc $view_dir/${design_top}_func.sdc
        puts "flow: wrote $view_dir/${design_top}_func.sdc"
    }
}
