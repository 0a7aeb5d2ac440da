# Clock tree

source [file dirname [info script]]/session.tcl
open_stage detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set gate_master [lindex $clock_gates 0]

# Place each unit's clock gate at the centre of what it clocks, where the unit's branch leaves the trunk
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || ![string match u_gate_*/* [unit_path [$inst getName]]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
    }
    set master [$inst getMaster]
    set x [expr {round($x / $loads - [$master getWidth] / 2.0)}]
    set y [expr {round($y / $loads - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    puts [format "flow: %-32s at %7.1f %7.1f um for %d loads" [$inst getName] [expr {$x / $units}] [expr {$y / $units}] $loads]
}
detailed_placement

# Take the SRAM clock pins off the tree, to hang them on it earlier than the registers afterwards
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend sram_pins $inst [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

set cts_args [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {$cts_cluster_diameter ne ""} {
    lappend cts_args -sink_clustering_max_diameter $cts_cluster_diameter
}
if {$cts_buffers ne ""} {
    lappend cts_args -buf_list $cts_buffers
}
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement

# List the tree's nets below a clock net, through buffers alone, with the pin that drives each
proc tree_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found [list $net $iterm]
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $inst ni $::sram_taps
                && !($::sram_tap_strict && [$inst getName] in $::sram_trim_names)} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc pin_arrival {iterm} {
    get_property [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]] arrival_max_rise
}

# Rank the tree nets that could feed an SRAM's tap: within reach, under the fanout limit and, by a rough estimate of the
# tap and its wire, leading the registers by at least the planned margin. The closest match comes first.
proc tap_candidates {tap original target reach} {
    set input [$tap findITerm A]
    lassign [[$tap findITerm X] getAvgXY] found tap_x tap_y
    set ranked {}
    foreach candidate [tree_nets $original] {
        lassign $candidate net driver
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $tap_x) + abs($driver_y - $tap_y)) / $::units}]
        if {$distance > $reach} continue
        set loads [expr {[llength [$net getITerms]] - 1 - ([$input getNet] eq $net)}]
        if {$loads >= $::cts_cluster_size} continue
        set error [expr {$target - [pin_arrival $driver] - $::sram_tap_delay - $distance * $::sram_tap_wire_delay}]
        if {$error < 0} continue
        lappend ranked [list $error $net]
    }
    lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# Move a tap fed by a clock gate next to the gate, because the gate's weak output would otherwise drive the wire to
# the SRAM and slow the gate's whole branch; a tap fed by a buffer stays at its SRAM
proc feed_tap {tap net} {
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    set driver [lindex [lsearch -inline -all -not [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}
    }] {}] 0]
    if {[[$driver getMaster] getName] eq $::gate_master} {
        if {![info exists ::tap_home($tap)]} {
            set ::tap_home($tap) [$tap getLocation]
        }
        $tap setLocation {*}[$driver getLocation]
    } elseif {[info exists ::tap_home($tap)]} {
        $tap setLocation {*}$::tap_home($tap)
        unset ::tap_home($tap)
    }
    estimate_parasitics -placement
}

# Lead of an SRAM clock pin over the registers. On a strict level a tap that stands at its clock gate gets the credit
# of its wire to the SRAM, which routing makes faster than the placement estimate
proc sram_lead {tap pin} {
    set lead [expr {$::register_mean - [pin_arrival $pin]}]
    if {$::sram_tap_strict && [info exists ::tap_home($tap)]} {
        lassign [$tap getLocation] x y
        lassign $::tap_home($tap) home_x home_y
        set lead [expr {$lead + (abs($x - $home_x) + abs($y - $home_y)) / $::units * $::sram_tap_gate_wire_credit}]
    }
    return $lead
}

# Give each SRAM a tap buffer at its clock pins
set register_mean [register_mean clk]
set target [expr {$register_mean - $sram_clock_lead}]
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set sram_taps {}
set sram_trim_names {}
set index 0
dict for {inst pins} $sram_pins {
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach entry $pins {
        [lindex $entry 0] connect $net
    }
    lassign [[lindex $pins 0 0] getAvgXY] found x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend sram_taps $tap
    incr index
}
detailed_placement

# Try the ranked nets on each tap until the lead falls in its window, trimming a lead that is too large with small
# buffers ahead of the tap, since the tree's levels lie about 0.15 ns apart
# On a strict level, once every tap stands, the taps whose lead the later ones moved out of the window are placed
# again, up to three passes
set tap_queue {}
foreach tap $sram_taps {inst pins} $sram_pins {
    lappend tap_queue [list $tap $inst $pins]
}
set tap_pass 0
while {[llength $tap_queue]} {
    incr tap_pass
    foreach entry $tap_queue {
        lassign $entry tap inst pins
        set pin [lindex $pins 0 0]
        set lead -1.0
        set tries 0
        foreach reach $sram_tap_reaches {
            set candidates [tap_candidates $tap [lindex $pins 0 1] $target $reach]
            if {[llength $candidates]} break
        }
        set best {}
        foreach net $candidates {
            if {[incr tries] > $sram_tap_tries} break
            feed_tap $tap $net
            set lead [sram_lead $tap $pin]
            if {$best eq "" || abs($lead - $sram_clock_lead) < [lindex $best 0]} {
                set best [list [expr {abs($lead - $sram_clock_lead)}] $net]
            }
            set trims {}
            while {$lead > $sram_clock_lead_max && [llength $trims] < $sram_trim_limit} {
                insert_buffer -load_pins [list [$tap getName]/A] -buffer_cell $sram_trim_buffer \
                    -buffer_name [$tap getName]_trim -net_name [$tap getName]_trimmed
                lappend trims [[[lindex [tree_nets [[$tap findITerm A] getNet]] 0 1] getInst] getName]
                lappend sram_trim_names [lindex $trims end]
                estimate_parasitics -placement
                set lead [sram_lead $tap $pin]
            }
            if {$lead >= $sram_clock_lead_min && $lead <= $sram_clock_lead_max} break
            # Name each trim buffer, since remove_buffers with no names strips every buffer, the tree too
            foreach name $trims {
                remove_buffers $name
                set sram_trim_names [lsearch -all -inline -not -exact $sram_trim_names $name]
            }
        }
        if {$tries == 0} {
            error "flow: no tree net within $reach um of [$tap getName] has room for it"
        }

        # Fall back on the untrimmed net that came nearest
        if {$lead < $sram_clock_lead_min || $lead > $sram_clock_lead_max} {
            feed_tap $tap [lindex $best 1]
            set lead [sram_lead $tap $pin]
        }
        puts [format "flow: %-40s leads the registers by %.3f ns after %d tries" [$inst getName] $lead $tries]
        set tap_trims($tap) [expr {$lead >= $sram_clock_lead_min && $lead <= $sram_clock_lead_max ? $trims : {}}]
    }
    set tap_queue {}
    if {!$sram_tap_strict || $tap_pass >= 3} break
    detailed_placement
    estimate_parasitics -placement
    set register_mean [register_mean clk]
    set target [expr {$register_mean - $sram_clock_lead}]
    foreach tap $sram_taps {inst pins} $sram_pins {
        set lead [sram_lead $tap [lindex $pins 0 0]]
        if {$lead >= $sram_clock_lead_min && $lead <= $sram_clock_lead_max} continue
        puts [format "flow: %-40s leads by %.3f ns after pass %d, placed again" [$inst getName] $lead $tap_pass]
        foreach name $tap_trims($tap) {
            remove_buffers $name
            set sram_trim_names [lsearch -all -inline -not -exact $sram_trim_names $name]
        }
        lappend tap_queue [list $tap $inst $pins]
    }
}
detailed_placement
estimate_parasitics -placement

# Delay the smaller trees at their root until their registers meet the first clock's on average
set reference [lindex $balanced_clocks 0]
foreach clock [lrange $balanced_clocks 1 end] {
    set root [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    if {$port_buffer_distance ne ""} {
        source $flow_dir/port_buffers.tcl
        set root [port_buffer_output $root]
    }
    set count 0
    while 1 {
        set gap [expr {[register_mean $reference] - [register_mean $clock]}]
        if {$gap < $clock_delay_step} break

        # Behind a port buffer, which is not to be touched, the delay goes ahead of the root net's loads
        if {$port_buffer_distance ne ""} {
            set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects [get_nets [$root getName]]] {
                expr {[get_property $pin direction] eq "input" ? $pin : ""}
            }] {}]
            insert_buffer -load_pins $loads -buffer_cell $clock_delay_buffer -buffer_name ${clock}_delay \
                -net_name ${clock}_delayed
        } else {
            insert_buffer -net [$root getName] -buffer_cell $clock_delay_buffer -buffer_name ${clock}_delay \
                -net_name ${clock}_delayed
        }
        estimate_parasitics -placement
        incr count
    }
    puts [format "flow: delayed %s by %d buffers, %.3f ns behind %s on average" $clock $count $gap $reference]
}
detailed_placement
estimate_parasitics -placement

# On a strict level, every SRAM's lead once the whole tree stands: the later taps and the delay of the smaller trees
# move the leads by a few hundredths of a nanosecond, so the stage stops only beyond the window's tolerance
if {$sram_tap_strict} {
    set register_mean [register_mean clk]
    set low [expr {$sram_clock_lead_min - $sram_clock_lead_tolerance}]
    set high [expr {$sram_clock_lead_max + $sram_clock_lead_tolerance}]
    set outside 0
    foreach tap $sram_taps {inst pins} $sram_pins {
        foreach entry $pins {
            set lead [sram_lead $tap [lindex $entry 0]]
            set name [$inst getName]/[[[lindex $entry 0] getMTerm] getName]
            if {$lead < $low || $lead > $high} {
                puts [format "flow: %s leads the registers by %.3f ns, outside %.2f to %.2f ns" $name $lead $low $high]
                incr outside
            } elseif {$lead < $sram_clock_lead_min || $lead > $sram_clock_lead_max} {
                puts [format "flow: %s leads the registers by %.3f ns, within the tolerance" $name $lead]
            }
        }
    }
    if {$outside} {
        error "flow: $outside SRAM clock pins lead the registers outside $low to $high ns"
    }
    puts [format "flow: every SRAM clock pin leads the registers by %.2f to %.2f ns" $low $high]
}

connect_supplies
report_clock_tree cts
report_stage_timing cts
report_stage_area cts
save_stage cts
