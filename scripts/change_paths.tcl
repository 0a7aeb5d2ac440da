# Timing of the paths through a metal-only change

source [file dirname [info script]]/../flow/session.tcl
set mode $::env(FLOW_MODE)
puts "change paths: $mode mode, reading final.def of $build_dir"
open_report_stage final
read_corner_parasitics $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Pins of the spares that the change used, and the inputs of its flip-flops, where paths from the base end
set pins {}
set ends {}
set used [expr {[info exists ::env(CHANGE_SPARES)] ? $::env(CHANGE_SPARES) : "$build_dir/spares_used.txt"}]
set file [open $used]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line gate spare master
    set found [get_pins -quiet $spare/*]
    if {![llength $found]} {
        puts "change paths: FAIL  spare $spare of gate $gate is not in the design"
        exit 1
    }
    lappend pins {*}[get_pins -quiet $spare/* -filter "direction == output"]
    if {[string match sg13g2_sdf* $master]} {
        lappend ends {*}[get_pins -quiet $spare/* -filter "direction == input && name != CLK"]
    }
}
close $file
puts "change paths: [llength $pins] output pins of used spares, [llength $ends] input pins of used spare flip-flops"

# Worst slack of the paths that a query finds, as a count, a slack and an endpoint; a query's paths are read before
# the next one, which frees them
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return {0 {} {}}
    }
    list [llength $paths] [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
}

# Worst setup and hold through them, and into the flip-flops, at every corner
set failed 0
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set through [worst_of [find_timing_paths -through $pins -path_delay $delay -corner $corner \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
        set into [worst_of [find_timing_paths -to $ends -path_delay $delay -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]]
        foreach {label result} [list through $through into $into] {
            lassign $result count slack endpoint
            if {!$count} {
                puts "change paths: FAIL  no $check path $label the change at $corner"
                incr failed
                continue
            }
            puts [format "change paths: %-5s %-5s %-4s %-7s %3d paths, worst slack %+.3f ns at %s" $mode $check \
                $corner $label $count $slack $endpoint]
            if {$slack < 0} {
                incr failed
            }
        }
    }
}
puts "change paths: [expr {$failed ? "FAIL" : "PASS"}]  $mode mode"
exit [expr {$failed ? 1 : 0}]
