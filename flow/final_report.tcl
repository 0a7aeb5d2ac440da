# Final extraction and timing

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
open_report_stage final

# Time both corners on extracted wires, scaled as sign-off scales them
# The constraints follow the parasitics, as in sign-off, because the port budgets count from the register at each
# clock's mean arrival, which the extracted wires decide. Read first, they moved port slacks by up to 0.1 ns.
extract_cut_parasitics $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
read_constraints
report_clock_tree final
report_stage_timing final
report_checks -path_delay min -corner fast -group_path_count $report_path_count -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $report_dir/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
report_stage_area final
