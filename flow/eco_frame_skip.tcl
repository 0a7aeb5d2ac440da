# Release 1.1 frame skip: functional ECO on the Release 1.0 final database
#
# Opens the 1.0 final database (after the post-route ECO, with fill and decaps), applies the patch that
# scripts/eco_diff.py wrote from the patched copy's synthesized netlist, places the new cells with every start cell
# locked, routes the changed nets, runs the post-route repair of the 1.0 ECO stage at both corners, puts fill and decaps
# back, and writes the database, DEF, netlist, SPEF and report. It stops when a start cell has moved.

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
set start_db $::env(ECO_START_DB)
set patch_file $::env(ECO_PATCH)

puts "flow: reading $start_db"
read_corner_libraries
read_db $start_db
read_constraints

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc read_extracted {name} {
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

proc is_fill {inst} {
    string match FILLER_* [$inst getName]
}

# Note each start cell's master and place
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_count [array size start]

# Count what moved among the start cells, without fill, which the stage places again
proc moved_start_cells {} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[is_fill $inst] || ![info exists ::start($name)]} continue
        if {[lrange $::start($name) 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}

proc stop_if_moved {step} {
    set moved [moved_start_cells]
    if {[llength $moved] > 0} {
        puts "flow: eco_frame_skip moved [llength $moved] start cells at $step, such as [lindex $moved 0]"
        error "flow: a start cell moved at $step; the stage stops"
    }
}

# Take the fill and decaps out, so that new cells find room; they go back at the end
set fill_removed 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "flow: eco_frame_skip took out $fill_removed fill and decap cells"

# The patch's commands
set touched_nets {}
set new_cells {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "flow: the patch names net $name, which the database lacks"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "flow: the patch names cell $name, which the database lacks"
    }
    return $inst
}

proc place_new {inst x y} {
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend ::new_cells [$inst getName]
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "flow: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_inst {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "flow: no cell $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "flow: cell $name exists already"
    }
    place_new [odb::dbInst_create [ord::get_db_block] $master $name] $x $y
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "flow: cell $inst_name has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc eco_tie {name master_name x y load pin} {
    eco_inst $name $master_name $x $y
    set tie [find_inst $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    eco_connect $load $pin ${name}_net
}

set removed_cells 0
proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
        }
    }
    odb::dbInst_destroy $inst
    incr ::removed_cells
}

# Apply the patch within an incremental global route, so that the router keeps every untouched net's guides
global_route -start_incremental
source $patch_file
set orphans 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr orphans
    }
}
puts "flow: eco_frame_skip patch added [llength $new_cells] cells, removed $removed_cells, left $orphans nets empty"

# Legalize only the new cells, with every start cell locked, and stop if a start cell moved
proc legalize_new_only {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists ::start($name)] && [lindex $::start($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new_only
stop_if_moved placement
check_placement -verbose
connect_supplies

# Take the wires off every touched net and every net of a new cell, then route them
proc destroy_wires {} {
    foreach name [dict keys $::touched_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
    }
}
set patch_nets [dict size $touched_nets]
destroy_wires
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_frame_skip_patch.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
puts "flow: eco_frame_skip routed $patch_nets nets of the patch, [detailed_route_num_drvs] router violations"

# Timing after the patch, on extracted wires
read_extracted eco_frame_skip_patch
set before [timing_figures]
puts "flow: eco_frame_skip after the patch, [join [lmap {key value} $before { format {%s %.3f} $key $value }] {, }]"
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells u_axi.fs*]] -group_path_count 1 \
    -format full_clock_expanded -digits 3 > $report_dir/eco_frame_skip_axi_path.rpt

# Post-route repair of the 1.0 ECO stage: slew and capacitance, setup at the slow corner, hold at the fast one
foreach inst [$block getInsts] {
    set repair_start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched_nets {}
global_route -start_incremental

# Start cells are neither resized nor removed by the repair, which would move them in legalization: it buffers and
# sizes the new cells and nets alone
set held_by_repair {}
foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_by_repair $inst
    }
}
puts "flow: eco_frame_skip holds [llength $held_by_repair] start cells out of the repair"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -max_utilization $repair_max_utilization \
    -hold_missed_only -skip_cell_moves
foreach inst $held_by_repair {
    $inst setDoNotTouch 0
}
legalize_new_only
stop_if_moved repair
check_placement -verbose
connect_supplies
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists repair_start($name)] && $repair_start($name) eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    incr repaired
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set repair_nets [dict size $touched_nets]
destroy_wires
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_frame_skip.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set violations [check_antennas -report_file $report_dir/eco_frame_skip.antenna.rpt]
puts "flow: eco_frame_skip repair changed $repaired cells and routed $repair_nets nets, $violations antenna violations"

# Fill and decaps back in the gaps
filler_placement $fill_cells
connect_supplies
check_placement -verbose
stop_if_moved fill

# Count against the start: logic cells and fill apart, and nets whose wires were laid again
set counts [dict create logic_added 0 logic_removed 0 logic_resized 0 logic_moved 0 fill_added 0 fill_removed 0]
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set kind [expr {[is_fill $inst] ? "fill" : "logic"}]
    if {![info exists start($name)]} {
        dict incr counts ${kind}_added
    } elseif {[lindex $start($name) 0] ne [[$inst getMaster] getName]} {
        if {$kind eq "fill"} {
            dict incr counts fill_removed
            dict incr counts fill_added
        } else {
            dict incr counts logic_resized
        }
    } elseif {[lrange $start($name) 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict incr counts ${kind}_moved
    }
}
foreach name [array names start] {
    if {![dict exists $present $name]} {
        dict incr counts [expr {[string match FILLER_* $name] ? "fill_removed" : "logic_removed"}]
    }
}
set rerouted [expr {$patch_nets + $repair_nets}]

# Final timing on newly extracted wires, and the database
save_stage final 1
write_verilog $build_dir/final.v
read_extracted final
set after [timing_figures]
puts "flow: eco_frame_skip final, [join [lmap {key value} $after { format {%s %.3f} $key $value }] {, }]"

set report [open $report_dir/eco_frame_skip.rpt w]
puts $report "stage eco_frame_skip"
puts $report "start_db $start_db"
puts $report [format "hold_target_ns %.3f" $eco_hold_margin]
puts $report [format "%-20s %10s %10s" figure after_patch final]
foreach key [dict keys $before] {
    puts $report [format "%-20s %10.3f %10.3f" $key [dict get $before $key] [dict get $after $key]]
}
dict for {key value} $counts {
    puts $report "$key $value"
}
puts $report "patch_cells_added [llength $new_cells]"
puts $report "patch_cells_removed $removed_cells"
puts $report "repair_cells_changed $repaired"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations [detailed_route_num_drvs]"
puts $report "antenna_violations $violations"
puts $report "start_cells_moved [llength [moved_start_cells]]"
close $report
puts "flow: eco_frame_skip [join [lmap {key value} $counts { format {%s %d} $key $value }] {, }], nets rerouted $rerouted"

report_clock_tree eco_frame_skip
report_stage_timing eco_frame_skip
report_stage_area eco_frame_skip
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells *.fs*]] -group_path_count 1 \
    -format full_clock_expanded -digits 3 > $report_dir/eco_frame_skip.new_logic_path.rpt
