# Trial top of the hand-off views

source [file dirname [file normalize [info script]]]/../flow/settings.tcl
source [file dirname [file normalize [info script]]]/../flow/parasitics.tcl
set step $::env(TRIAL_STEP)
set mode [expr {[info exists ::env(TRIAL_MODE)] ? $::env(TRIAL_MODE) : "func"}]
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir
set trial_top views_trial_top
set block_instance u_block

# Top ports: name, block pin, direction and edge of the die
set trial_ports {
    clk            clk             input  top
    aclk           aclk            input  right
    scan_en        scan_en         input  bottom
    scan_mode      scan_mode       input  bottom
    adc_x_0        adc_x[0]        input  left
    adc_q_13       adc_q[13]       input  left
    sweep_sync     sweep_sync      input  top
    dma_ready      dma_ready       input  right
    dma_valid      dma_valid       output right
    dma_data_63    dma_data[63]    output right
    s_axi_awvalid  s_axi_awvalid   input  right
    s_axi_wdata_31 s_axi_wdata[31] input  right
    s_axi_awready  s_axi_awready   output right
    s_axi_rdata_31 s_axi_rdata[31] output right
    scan_in_0      scan_in[0]      input  bottom
    scan_out_0     scan_out[0]     output bottom
    scan_in_7      scan_in[7]      input  bottom
    scan_out_7     scan_out[7]     output bottom
}
set timed_ports(func) {adc_x_0 adc_q_13 sweep_sync dma_ready dma_valid dma_data_63 s_axi_awvalid s_axi_wdata_31
    s_axi_awready s_axi_rdata_31}
set timed_ports(shift) {scan_in_0 scan_out_0 scan_in_7 scan_out_7}

proc trial_corner {} {
    set corner $::env(TRIAL_CORNER)
    if {![info exists ::report_libs($corner)]} {
        error "views trial: no corner $corner in the flow settings"
    }
    return $corner
}

# Write the top netlist from the block's abstract, with every block pin that no top port takes on a wire of its own
# Every block pin needs a net of the top, because the block's parasitics are read into its instance only through nets
# that leave it by a port.
proc write_top {path} {
    foreach {port pin direction edge} $::trial_ports {
        set taken($pin) $port
    }
    set master [[ord::get_db] findMaster $::design_top]
    set widths {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
            dict set widths $bus [expr {max($bit + 1, $width)}]
        } else {
            dict set widths $name 0
        }
    }
    set ports {}
    set declarations {}
    foreach {port pin direction edge} $::trial_ports {
        lappend ports $port
        lappend declarations "  $direction $port;"
    }
    set connections {}
    foreach name [lsort [dict keys $widths]] {
        set width [dict get $widths $name]
        if {$width == 0} {
            if {![info exists taken($name)]} {
                set taken($name) open_$name
                lappend declarations "  wire open_$name;"
            }
            lappend connections "    .$name\($taken($name)\)"
            continue
        }
        set bits {}
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
            if {![info exists taken($name\[$bit\])]} {
                set taken($name\[$bit\]) open_${name}_$bit
                lappend declarations "  wire open_${name}_$bit;"
            }
            lappend bits $taken($name\[$bit\])
        }
        lappend connections "    .$name\({[join $bits {, }]}\)"
    }
    set file [open $path w]
    puts $file "module $::trial_top ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $::design_top $::block_instance (\n[join $connections ,\n]);"
    puts $file "endmodule"
    close $file
    puts "views trial: wrote $path, [llength $ports] top ports on [dict size $widths] block ports and buses"
}

# Constrain the top with the budgets and uncertainties of the mode's constraints, counted from the clocks at the top
# pins, and with their 5% on-chip-variation derate on cell and net delays
# Both sessions of a corner read the same constraints, so that the model and the netlist differ only in the block. The
# derate reaches the model's delay arcs but not its checks, which carry the block's own derate.
proc constrain_top {mode} {
    if {$mode eq "shift"} {
        create_clock -name clk -period 40.0 [get_ports clk]
        create_clock -name aclk -period 40.0 [get_ports aclk]
        set_clock_uncertainty -setup 1.2 [get_clocks {clk aclk}]
        set inputs {scan_in_0 clk 8.0 scan_in_7 aclk 8.0}
        set outputs {scan_out_0 clk 8.0 scan_out_7 aclk 8.0}
        set scan_case 1
    } else {
        create_clock -name clk -period 7.8125 [get_ports clk]
        create_clock -name aclk -period 15.625 [get_ports aclk]
        set_clock_uncertainty -setup 0.23 [get_clocks clk]
        set_clock_uncertainty -setup 0.47 [get_clocks aclk]
        set inputs {{adc_x_0 adc_q_13} clk 3.1 sweep_sync clk 3.5 dma_ready clk 3.9 {s_axi_awvalid s_axi_wdata_31} aclk 7.0}
        set outputs {{dma_valid dma_data_63} clk 3.9 {s_axi_awready s_axi_rdata_31} aclk 7.0}
        set scan_case 0
    }
    set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    set_case_analysis $scan_case [get_ports {scan_en scan_mode}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]

    foreach {ports clock late} $inputs {
        set_input_delay -clock $clock -min 0.0 [get_ports $ports]
        set_input_delay -clock $clock -max $late [get_ports $ports]
    }
    foreach {ports clock late} $outputs {
        set_output_delay -clock $clock -min 0.0 [get_ports $ports]
        set_output_delay -clock $clock -max $late [get_ports $ports]
    }
}

proc library_nominal {path} {
    set file [open $path]
    set head [read $file 20000]
    close $file
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> voltage]
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature]} {
        error "views trial: no nominal voltage and temperature in $path"
    }
    list $voltage $temperature
}

# Write each timed port's worst setup and hold path, and every top net without parasitics, to the session's table
proc report_trial_paths {view corner} {
    set table [open $::trial_dir/paths_${::mode}_${view}_$corner.txt w]
    if {$view eq "model"} {
        puts $table "nominal [library_nominal $::env(TRIAL_LIB)] [library_nominal [lindex $::report_libs($corner) 0]]"
    }

    # List the drivers of the top nets that the extraction missed
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated [split $annotation]
    foreach {port pin direction edge} $::trial_ports {
        set drivers [lmap driver [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
            expr {[get_property $driver direction] eq "output" ? [get_full_name $driver] : [continue]}
        }]
        if {$direction eq "input"} {
            lappend drivers $port
        }
        foreach driver $drivers {
            if {$driver in $unannotated} {
                puts $table "unannotated $port $driver"
                puts "views trial: $view $corner net of $port has no parasitics at $driver"
            }
        }
    }

    # Find the worst path of each check through each timed port
    set details $::trial_dir/paths_${::mode}_${view}_$corner.rpt
    file delete $details
    foreach port $::timed_ports($::mode) {
        set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 4 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts $table "untimed $port $check"
                puts "views trial: $::mode $view $corner $port $check untimed"
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
            puts $table [format "path %s %s %.4f %.4f %.4f %s" $port $check $slack [get_property $end arrival] \
                [get_property $end required] $endpoint]
            puts [format "views trial: %s %s %s %-15s %-5s slack %7.3f ns at %s" $::mode $view $corner $port $check \
                $slack $endpoint]
            report_checks $side [get_ports $port] -path_delay $delay -format full_clock_expanded \
                -fields {slew cap input_pin net} -digits 4 >> $details
        }
    }
    puts $table complete
    close $table
}

switch $step {
    layout {
        # Read the technology, the cells' sites and the block's abstract
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $::env(TRIAL_LEF)
        write_top $trial_dir/$trial_top.v
        read_verilog $trial_dir/$trial_top.v
        link_design $trial_top

        # Make a die with room around the block for the top wires
        # Put the block on a whole number of track pitches in both directions (0.48 and 0.42 um), so that its pins lie
        # on the top's tracks. Off the grid, the router reached the clk pin by a jog and left a Metal2 spacing fault.
        set block_x 403.2
        set block_y 403.2
        set master [[ord::get_db] findMaster $::design_top]
        set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set die_width [expr {[$master getWidth] / $units + 2 * $block_x}]
        set die_height [expr {[$master getHeight] / $units + 2 * $block_y}]
        set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
            [expr {$die_height - $core_margin}]]
        initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area

        # Lay the tracks and place the block
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
        }
        foreach {layer values} $top_tracks {
            lassign $values x_offset x_pitch y_offset y_pitch
            make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
        }
        place_macro -macro_name $block_instance -location [list $block_x $block_y] -orientation R0 -exact

        # Put each top pin on the die edge that faces its block pin
        foreach {port pin direction edge} $trial_ports {
            dict lappend edges $edge $port
        }
        dict for {edge ports} $edges {
            set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
            set_io_pin_constraint -pin_names $ports \
                -region $edge:$pin_corner_avoidance-[expr {$length - $pin_corner_avoidance}]
        }
        place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
            -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

        # Route the top nets, first globally, then in detail
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -critical_nets_percentage 0
        lassign [split $signal_layers -] bottom_layer top_layer
        set drc_report $trial_dir/detail_route.drc.rpt
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -no_timing -verbose 1
        if {[file size $drc_report] > 0} {
            error "views trial: the router left violations on the top, listed in $drc_report"
        }
        write_db $trial_dir/layout.odb
        write_def $trial_dir/layout.def

        # Extract the routed top nets
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $trial_dir/top.spef
        puts "views trial: wrote $trial_dir/top.spef"
    }
    model {
        # Time the top with the block's model of one corner
        set corner [trial_corner]
        foreach lib $report_libs($corner) {
            read_liberty $lib
        }
        read_liberty $::env(TRIAL_LIB)
        read_db $trial_dir/layout.odb
        read_spef [corner_spef $trial_dir/top.spef $corner $trial_dir/parasitics_${mode}_model_$corner]
        constrain_top $mode
        report_trial_paths model $corner
    }
    netlist {
        # Time the top flat, with the block's routed netlist and its extracted wires
        set corner [trial_corner]
        foreach lib $report_libs($corner) {
            read_liberty $lib
        }
        read_verilog $trial_dir/$trial_top.v
        read_verilog $::env(TRIAL_NETLIST)
        link_design -hier $trial_top
        set folder $trial_dir/parasitics_${mode}_netlist_$corner
        read_spef -path $block_instance [corner_spef $::env(TRIAL_SPEF) $corner $folder]
        read_spef [corner_spef $trial_dir/top.spef $corner $folder]
        constrain_top $mode
        report_trial_paths netlist $corner
    }
    default {
        error "views trial: unknown step $step"
    }
}
