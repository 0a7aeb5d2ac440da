# Post-route ECO

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
if {$eco_basis eq "signoff"} {
    # Sign-off's standard-cell Liberty, as the reports read it
    puts "flow: eco repairs on sign-off's basis"
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $report_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/detail_route.odb
    read_constraints
} elseif {$eco_basis eq "router"} {
    open_stage detail_route
} else {
    error "flow: unknown eco_basis $eco_basis"
}

# Time both corners on extracted wires. On sign-off's basis the repair reads the open timer's extraction of the routed
# design (each cut at its resistance), scaled per corner; the figures after it come from the router's extraction with
# the same cut resistances and scale, and the open timer's report of the stage follows.
proc read_extracted {name} {
    if {$::eco_basis eq "signoff"} {
        set spef $::build_dir/$name.spef
        if {$name eq "eco_before"} {
            set spef $::build_dir/eco_basis.spef
            if {![file exists $spef]} {
                error "flow: $spef is missing; the open timer writes it before the stage"
            }
        } else {
            set tech [ord::get_db_tech]
            dict for {layer ohms} $::cut_resistance {
                set kept($layer) [[$tech findLayer $layer] getResistance]
            }
            extract_cut_parasitics $spef
            dict for {layer ohms} $::cut_resistance {
                [$tech findLayer $layer] setResistance $kept($layer)
            }
        }
        read_corner_parasitics $spef
        return
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

proc timing_figures {} {
    list setup_slow [worst_slack -max -corner slow] setup_fast [worst_slack -max -corner fast] \
        hold_slow [worst_slack -min -corner slow] hold_fast [worst_slack -min -corner fast] \
        tns_slow [total_negative_slack -max -corner slow] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc hold_count {corner limit} {
    set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $limit]
    llength $paths
}

read_extracted eco_before
set before [timing_figures]
dict set before hold_below_target [hold_count fast $eco_hold_margin]
puts "flow: eco before repair, [join [lmap {key value} $before { format {%s %.3f} $key $value }] {, }]"

# Note each cell's master and place, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Mend slew and capacitance, then setup at the slow corner and hold at the fast one
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -max_utilization $repair_max_utilization \
    -hold_missed_only -skip_cell_moves

# Delay each scan input after its buffer, where the level asks for it
if {$eco_scan_delay_cell ne ""} {
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} {
            continue
        }
        set buffer_net ""
        foreach iterm [[$bterm getNet] getITerms] {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set buffer_net [[$output getNet] getName]
                }
            }
        }
        if {$buffer_net eq ""} {
            error "flow: [$bterm getName] has no input buffer"
        }
        if {$port_buffer_distance ne ""} {
            # A port buffer is not to be touched, so the delay goes ahead of its loads
            set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects [get_nets $buffer_net]] {
                expr {[get_property $pin direction] eq "input" ? $pin : ""}
            }] {}]
            insert_buffer -buffer_cell $eco_scan_delay_cell -load_pins $loads -buffer_name scan_delay \
                -net_name scan_delay
        } else {
            insert_buffer -buffer_cell $eco_scan_delay_cell -net [get_nets $buffer_net] -buffer_name scan_delay \
                -net_name scan_delay
        }
        puts "flow: eco delays [$bterm getName] after the net $buffer_net"
    }
}

# Legalize only new and resized cells, with the rest held in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Count what changed, and take the wires off every net of a changed cell so that the router lays them again
set added 0
set resized 0
set moved 0
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed($name)]} {
        incr added
    } elseif {[lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lrange $placed($name) 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    } else {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed [expr {[array size placed] - ([llength [$block getInsts]] - $added)}]
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: eco added $added cells, resized $resized, moved $moved, removed $removed, rerouting [dict size $changed_nets] nets"

# Route the changed nets again
global_route -end_incremental
detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations [check_antennas -report_file $report_dir/eco.antenna.rpt]
puts "flow: eco has $violations antenna violations"

# Time the result on newly extracted wires
read_extracted eco
set after [timing_figures]
dict set after hold_below_target [hold_count fast $eco_hold_margin]
puts "flow: eco after repair, [join [lmap {key value} $after { format {%s %.3f} $key $value }] {, }]"

# Write the before-and-after table
set report [open $report_dir/eco.rpt w]
puts $report "stage eco"
puts $report [format "hold_target_ns %.3f" $eco_hold_margin]
puts $report [format "%-20s %10s %10s" figure before after]
foreach key [dict keys $before] {
    puts $report [format "%-20s %10.3f %10.3f" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
puts $report "nets_rerouted [dict size $changed_nets]"
puts $report "router_violations [detailed_route_num_drvs]"
puts $report "antenna_violations $violations"
if {$added + $resized + $moved + $removed == 0} {
    puts $report "result nothing to repair"
    puts "flow: eco found nothing to repair"
} else {
    puts $report "result repaired"
}
close $report

report_clock_tree eco
report_stage_timing eco
report_stage_area eco
save_stage eco 1
