# Timing of the ECO's result in one mode

source [file dirname [info script]]/session.tcl
set mode $::env(FLOW_MODE)
puts "flow: $mode mode"
open_report_stage eco

# Extract the wires again as the final report does, since the ECO's own extraction serves its repair
# The functional mode's session runs first and extracts; the shift mode's reads its file.
set spef $build_dir/eco_report.spef
if {$mode eq "func"} {
    extract_cut_parasitics $spef
}
read_corner_parasitics $spef

# Read the mode's constraints after the parasitics as sign-off does, with the scan enable held as the mode sets it
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold slack at each corner
set report [open $report_dir/eco_$mode.rpt w]
puts $report "mode $mode"
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $report [format "%s setup_ns %.3f hold_ns %.3f" $corner $setup $hold]
    puts [format "flow: eco in %s mode at %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]
}
close $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $report_dir/eco_$mode.hold.rpt
