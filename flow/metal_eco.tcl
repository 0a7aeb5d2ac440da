# Metal-only change

source [file dirname [info script]]/session.tcl
set ::clock_tree_built 1
set change_file $::env(FLOW_CHANGE)
set base_dir $::env(FLOW_BASE)
puts "flow: reading $base_dir/final.odb"
read_corner_libraries
read_db $base_dir/final.odb
read_constraints

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Note every instance's master, place, orientation and status, which the change must leave as they are
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "flow: metal change on [dict size $before] instances of $base_dir/final.odb"

# Net of a name, made where the change file gives it with new: ahead
proc change_net {name} {
    if {[string match new:* $name]} {
        set name [string range $name 4 end]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
            puts "flow: new net $name"
        }
    } else {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "flow: the change names net $name, which the layout lacks"
        }
    }
    lappend ::touched $net
    return $net
}

# Centre of a net's pins in dbu, or an empty list for a net without any
proc net_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    if {!$count} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Port that a clock net comes from, through the tree's buffers and inverters; empty behind any other cell
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
            return ""
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# Free spares by master: a spare is free while no output pin has a net. A spare flip-flop keeps the clock that the
# layout gave it, so the gate names the clock port that its clock pin must come from (PIN=clock:PORT).
proc free_spare {master x y clocks} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match ${::spare_prefix}_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getName] in $::used} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        foreach {pin_name port} $clocks {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_source [$iterm getNet]] ne $port} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "flow: no free spare $master is left[expr {[llength $clocks] ? " with $clocks" : ""}]"
    }
    lappend ::used [$best getName]
    return [list $best [expr {$best_distance / $::units}]]
}

# Move a pin to another net, noting both; the spares and their tie nets are marked don't-touch, so the mark is lifted
# for the move and set again after it
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked [list $inst [$inst isDoNotTouch]]
    foreach other [list $old $net] {
        if {$other ne "NULL"} {
            lappend marked $other [$other isDoNotTouch]
        }
    }
    foreach {object mark} $marked {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
    foreach {object mark} $marked {
        $object setDoNotTouch $mark
    }
}

# Read the change: gate lines first, so that new nets exist for the moves
set touched {}
set used {}
set gates {}
set moves {}
set file [open $change_file]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate {
            if {[llength $words] < 4} {
                error "flow: $change_file:$number: a gate needs a name, a cell and its pins"
            }
            lappend gates [lrange $words 1 end]
        }
        move {
            if {[llength $words] != 4} {
                error "flow: $change_file:$number: a move needs a net, an instance pattern and a new net"
            }
            lappend moves [lrange $words 1 end]
        }
        default {
            error "flow: $change_file:$number: unknown line '[lindex $words 0]'"
        }
    }
}
close $file
if {![llength $gates] && ![llength $moves]} {
    error "flow: $change_file holds no change"
}

# Map each new gate onto the nearest free spare of its kind, nearest to the pins of the nets that it joins
foreach gate $gates {
    set pins [lassign $gate name master]
    set x 0.0
    set y 0.0
    set count 0
    set connections {}
    set clocks {}
    foreach pin $pins {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pin -> pin_name net_name]} {
            error "flow: gate $name has a pin '$pin' that is not PIN=NET"
        }
        if {[string match clock:* $net_name]} {
            lappend clocks $pin_name [string range $net_name 6 end]
            continue
        }
        set net [change_net $net_name]
        lappend connections $pin_name $net
        set centre [net_centre $net]
        if {[llength $centre]} {
            set x [expr {$x + [lindex $centre 0]}]
            set y [expr {$y + [lindex $centre 1]}]
            incr count
        }
    }
    if {!$count} {
        error "flow: gate $name joins no net that has pins, so it has no place to be near"
    }
    lassign [free_spare $master [expr {$x / $count}] [expr {$y / $count}] $clocks] spare distance
    foreach {pin_name net} $connections {
        set iterm [$spare findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "flow: $master has no pin $pin_name"
        }
        move_pin $iterm $net
    }
    puts [format "flow: gate %s is spare %s (%s), %.1f um from its nets' centre" $name [$spare getName] $master $distance]
    foreach {pin_name port} $clocks {
        puts "flow: gate $name keeps its $pin_name on [[[$spare findITerm $pin_name] getNet] getName], from port $port"
    }
}

# Move the loads that the change names to their new nets
foreach move $moves {
    lassign $move net_name pattern new_name
    set net [change_net $net_name]
    set new [change_net $new_name]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match $pattern [[$iterm getInst] getName]]} continue
        move_pin $iterm $new
        incr moved
    }
    if {!$moved} {
        error "flow: no load of $net_name matches $pattern"
    }
    puts "flow: moved $moved loads of $net_name under $pattern to $new_name"
}

# Drop a tie net that lost its last load, and take the wires off every touched net
set touched [lsort -unique $touched]
set routed {}

# A clock net keeps the tree's balance and rules, so the stage leaves every clock net alone
foreach net $touched {
    if {[$net getSigType] eq "CLOCK"} {
        error "flow: the change touches clock net [$net getName], which a metal-only change must not"
    }
}
foreach net $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads && [string match ${spare_prefix}_*_tie_* [$net getName]]} {
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mark [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $mark
        }
        puts "flow: tie net [$net getName] has no load left and is removed"
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed $net
}
puts "flow: [llength $routed] nets to route again"

# Route the touched nets, around the wires that stay
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_eco.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Stop on any instance added, removed, resized, moved, turned or loosened
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $before $name] ne $now} {
        lappend changed "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    lappend changed "[expr {[dict size $before] - [llength [$block getInsts]]}] removed"
}
if {[llength $changed]} {
    error "flow: the change altered instances: [lrange $changed 0 9]"
}
puts "flow: every instance keeps its master, place and orientation"

check_antennas -report_file $report_dir/metal_eco.antenna.rpt
connect_supplies
save_stage final 1
write_verilog $build_dir/final.v
puts "flow: wrote $build_dir/final.v"
