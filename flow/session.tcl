# Shared stage steps

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Read sign-off's libraries and a stage's DEF, which the timing reports take in the open timer
proc open_report_stage {stage} {
    puts "flow: reading $stage.def"
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::report_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_physical_libraries
    read_def $::build_dir/$stage.def
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# Stages after the tree set this before they open the design, so that the constraints count the port budgets from the
# registers' mean clock arrival
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Free the scan enable, which the functional constraints hold at 0, so that repair buffers its fanout
    unset_case_analysis [get_ports $::scan_enable_port]

    # Set wire values, barred cells and routing layers
    source $::wire_rc_file
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers

    # Reserve routing room, heavier on the lower layers that the cells' pins crowd
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc open_stage {previous} {
    puts "flow: reading $previous"
    read_corner_libraries
    read_db $::build_dir/$previous.odb
    read_constraints
}

source $flow_dir/parasitics.tcl

# Extract the wires with each cut's own resistance and write them out
proc extract_cut_parasitics {spef} {
    dict for {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
}

# Read an extraction at every corner, with its capacitance scaled where the level asks for it
proc read_corner_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner [corner_spef $spef $corner [file dirname $spef]]
    }
}

proc save_stage {stage {with_def 0}} {
    write_db $::build_dir/$stage.odb
    if {$with_def} {
        write_def $::build_dir/$stage.def
    }
    puts "flow: wrote $stage"
}

proc site_size {} {
    set units [expr {double([[ord::get_db] getDbuPerMicron])}]
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $::site]
        if {$found ne "NULL" && $found ne ""} {
            return [list [expr {[$found getWidth] / $units}] [expr {[$found getHeight] / $units}]]
        }
    }
    error "flow: no site $::site in the libraries"
}

proc connect_supplies {} {
    add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
    add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
    foreach {pattern net} $::macro_supply_pins {
        add_global_connection -net $net -inst_pattern {.*} -pin_pattern $pattern
    }
    global_connect
}

# Give an instance's path in units, joined by slashes and without generate scopes (g_*)
proc unit_path {name} {
    set parts [split [string map {. / \\ {}} $name] /]
    join [lsearch -all -inline -not -glob $parts g_*] /
}

proc find_macro {path master_prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [unit_path [$inst getName]]
        if {[string match $path/* $name] && [string match $master_prefix* [$master getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: expected one $master_prefix under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

proc report_stage_timing {stage} {
    set corner $::setup_corner
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min]
    puts [format "flow: %s at %s, worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
        $stage $corner $setup $tns $hold]
    report_checks -path_delay max -corner $corner -group_path_count $::report_path_count \
        -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $::report_dir/$stage.timing.rpt
    set summary [open $::report_dir/$stage.summary.rpt w]
    puts $summary "stage $stage"
    puts $summary "corner $corner"
    puts $summary [format "wns_ns %.3f" [expr {min(0.0, $setup)}]]
    puts $summary [format "tns_ns %.3f" $tns]
    puts $summary [format "worst_setup_slack_ns %.3f" $setup]
    puts $summary [format "worst_hold_slack_ns %.3f" $hold]
    close $summary
}

proc report_stage_area {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set summary [open $::report_dir/$stage.area.rpt w]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "fill_cells %d" $fill]
    puts $summary [format "cell_area_um2 %.0f" [expr {$cell_area / $units / $units}]]
    puts $summary [format "macro_area_um2 %.0f" [expr {$macro_area / $units / $units}]]
    puts $summary [format "core_area_um2 %.0f" [expr {$core_area / $units / $units}]]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $summary
    puts "flow: $stage has $cells cells, [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of the core with macros"
}

# Mean late arrival of a clock's registers
proc register_mean {clock} {
    set gate_master [lindex $::clock_gates 0]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [get_property [get_property $inst liberty_cell] name] eq $gate_master} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Late arrival at the slow corner of each register clock pin and SRAM clock pin, by clock
proc clock_pin_arrivals {} {
    set gate_master [lindex $::clock_gates 0]
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $name -clock_pins] {
            set inst [$pin instance]
            if {[get_property $inst is_macro] || [get_property [get_property $inst liberty_cell] name] eq $gate_master} continue
            dict set found $name [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    set ::sram_clock_pin_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $::sram_clock_pins {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {![llength $pin] || ![llength [get_property $pin clocks]]} continue
            dict set found [get_name [lindex [get_property $pin clocks] 0]] [get_full_name $pin] [get_property $pin arrival_max_rise]
            lappend ::sram_clock_pin_names [get_full_name $pin]
        }
    }
    return $found
}

proc report_clock_tree {stage} {
    set arrivals [clock_pin_arrivals]
    set report [open $::report_dir/$stage.clock.rpt w]
    puts $report [format "%-8s %8s %10s %10s %10s %10s" clock pins mean_ns min_ns max_ns skew_ns]
    set all {}
    dict for {clock pins} $arrivals {
        set times [dict values $pins]
        lappend all {*}$times
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set means($clock) $mean
        puts $report [format "%-8s %8d %10.3f %10.3f %10.3f %10.3f" $clock [llength $times] $mean $low $high [expr {$high - $low}]]
        puts [format "flow: %s clock %s, %d pins, insertion %.3f ns, skew %.3f ns" $stage $clock [llength $times] $high \
            [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $report [format "%-8s %8d %10s %10.3f %10.3f %10.3f" both [llength $all] - $low $high [expr {$high - $low}]]
    puts [format "flow: %s both clocks, insertion %.3f ns, skew %.3f ns" $stage $high [expr {$high - $low}]]

    # Lead of each SRAM clock pin on the registers of its clock
    puts $report ""
    puts $report [format "%-48s %10s %10s" sram_clock_pin arrival_ns lead_ns]
    dict for {clock pins} $arrivals {
        dict for {pin time} $pins {
            if {$pin ni $::sram_clock_pin_names} continue
            puts $report [format "%-48s %10.3f %10.3f" $pin $time [expr {$means($clock) - $time}]]
        }
    }
    close $report
}
