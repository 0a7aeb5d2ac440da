# Synthesis of chios_ofdr

set top        $::env(DESIGN_TOP)
set netlist    $::env(SYNTH_NETLIST)
set out_dir    $::env(SYNTH_DIR)
set file_list  $::env(RTL_FILE_LIST)
set sdc_file   $::env(SYNTH_SDC)
set lib_files  $::env(SYNTH_LIBS)
set tech_lef   $::env(TECH_LEF)
set macro_lefs $::env(MACRO_LEFS)
set cell_lef   $::env(CELL_LEF)

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, so that its units hold, then the SRAM views
foreach lib $lib_files {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $macro_lefs {
    read_lef -library $lef
}

# Bar the scan flip-flops, which the flow puts in later, and the clock gate without a test enable
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the sources from the file list
set sources {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list_handle
read_rtl -top $top {*}$sources

# Pair every register with the source for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells into their units, still optimised across the borders
set_keep_hierarchy -all -across

# Gate enabled registers with the scan-ready clock gate
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# Keep the inner stages and the gating hints for the equivalence check
synthesize -stages $out_dir/hints
write_netlist -flat -paths $netlist
write_hints $out_dir/hints

# Report the result
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Count cells and area by top-level unit, through generate scopes (g_*)
set cells {}
set areas {}
foreach cell [get_cells *] {
    set parts [lsearch -all -inline -not -glob [split [get_full_name $cell] "./"] g_*]
    set unit [lindex $parts 0]
    if {![string match u_* $unit] || [llength $parts] == 1} {
        set unit (top)
    }
    if {![dict exists $cells $unit]} {
        dict set areas $unit 0.0
    }
    dict incr cells $unit
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set report [open $out_dir/unit_cells.rpt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-16s %8d %12.0f" $unit [dict get $cells $unit] [dict get $areas $unit]]
    incr total [dict get $cells $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-16s %8d %12.0f" total $total $total_area]
close $report
puts "synthesis: $total cells written to $netlist"
