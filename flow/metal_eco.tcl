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

# Forms of a name to look up: as given, then with its brackets escaped, then plain. Flattened hierarchical names carry
# a backslash before each bracket in the database, port bits carry none.
proc name_forms {name} {
    set plain [string map {\\[ [ \\] ]} $name]
    set forms [list $name]
    foreach form [list [string map {[ \\[ ] \\]} $plain] $plain] {
        if {$form ni $forms} {
            lappend forms $form
        }
    }
    return $forms
}

proc find_net {name} {
    foreach form [name_forms $name] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_inst {name} {
    foreach form [name_forms $name] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Net of a name, made where the change file gives it with new: ahead
proc change_net {name} {
    if {[string match new:* $name]} {
        set name [string range $name 4 end]
        set net [find_net $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
            puts "flow: new net $name"
        }
    } else {
        set net [find_net $name]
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
set chains_file [expr {[info exists ::env(FLOW_CHAINS)] ? $::env(FLOW_CHAINS) : ""}]
if {$chains_file eq "" && [regexp {=chain:} $gates]} {
    error "flow: the change joins scan chains, so FLOW_CHAINS must name the base's chain file"
}

# Map each new gate onto the nearest free spare of its kind, nearest to the pins of the nets that it joins. Tree and
# chain pins are joined once every gate and move is done, and take no part in the centre.
set late_pins {}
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
        if {[regexp {^(tree|chain):(.+)$} $net_name -> kind target]} {
            if {$kind eq "tree" && [find_net $target] eq "NULL"} {
                error "flow: gate $name takes $pin_name from the tree of net $target, which the layout lacks"
            }
            lappend late_pins [list $name $master $pin_name $kind $target]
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
    set spares($name) $spare
    set gate_connections($name) $connections
}

# Move the loads that the change names to their new nets
foreach move $moves {
    lassign $move net_name pattern new_name
    set net [change_net $net_name]
    set new [change_net $new_name]

    # Move one instance's pin, named as pin:INSTANCE/PIN
    if {[string match pin:* $pattern]} {
        set target [string range $pattern 4 end]
        set slash [string last / $target]
        set inst [find_inst [string range $target 0 [expr {$slash - 1}]]]
        if {$slash < 1 || $inst eq "NULL"} {
            error "flow: the move of $net_name names $target, which is no pin of the layout"
        }
        set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "flow: $target is not a pin on net $net_name"
        }
        move_pin $iterm $new
        puts "flow: moved pin $target of $net_name to $new_name"
        continue
    }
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

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Net of a tree with a pin nearest to a spare: the root and every net below it through buffers and delay cells, but
# no inverter, among those that can take one more load within the fanout limit of 8
proc tree_net {root spare} {
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    set best_distance 0
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {[$net getSigType] eq "CLOCK" || [load_count $net] >= 8} continue
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set distance [expr {abs($pin_x - $spare_x) + abs($pin_y - $spare_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "flow: no net of the tree of [$root getName] can take another load"
    }
    list $best [expr {$best_distance / $::units}]
}

# Chain numbers of a list such as 7, 0-6 or 1,3
proc chain_numbers {text} {
    set numbers {}
    foreach item [split $text ,] {
        if {[regexp {^([0-9]+)-([0-9]+)$} $item -> first last]} {
            for {set chain $first} {$chain <= $last} {incr chain} {
                lappend numbers $chain
            }
        } elseif {[regexp {^[0-9]+$} $item]} {
            lappend numbers $item
        } else {
            error "flow: '$text' is no list of scan chains"
        }
    }
    return $numbers
}

# Read the base's scan chains, each a list of instance names in order from scan_in
set chains {}
if {$chains_file ne ""} {
    set file [open $chains_file]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        lassign $words chain position instance
        if {[llength $words] != 3 || ![string is integer -strict $chain] || ![string is integer -strict $position]
                || $position != [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]} {
            error "flow: $chains_file:$number: expected 'chain position instance' in order"
        }
        dict lappend chains $chain $instance
    }
    close $file
    puts "flow: read [dict size $chains] scan chains from $chains_file"
}

# Join the tree and chain pins, now that every gate has its spare and every move is done
set chained 0
foreach late $late_pins {
    lassign $late name master pin_name kind target
    set spare $spares($name)
    set iterm [$spare findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "flow: $master has no pin $pin_name"
    }
    lassign [$spare getLocation] spare_x spare_y

    # Take the tree's net nearest to the spare
    if {$kind eq "tree"} {
        lassign [tree_net [find_net $target] $spare] net distance
        set loads [load_count $net]
        move_pin $iterm $net
        puts [format "flow: gate %s takes %s from %s of the tree of %s, %d loads before, a pin %.1f um from the spare" \
            $name $pin_name [$net getName] $target $loads $distance]
        continue
    }

    # Put the spare ahead of the nearest flip-flop of the chains: it takes that flip-flop's scan input, and drives it
    set output [dict get [concat {Q NULL} $gate_connections($name)] Q]
    if {$output eq "NULL"} {
        error "flow: gate $name joins a scan chain but has no Q net"
    }
    set best ""
    foreach chain [chain_numbers $target] {
        if {![dict exists $chains $chain]} {
            error "flow: gate $name names scan chain $chain, which $chains_file lacks"
        }
        set position 0
        foreach member [dict get $chains $chain] {
            set inst [find_inst $member]
            if {$inst eq "NULL"} {
                error "flow: scan chain $chain names $member, which the layout lacks"
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $position $inst $member]
                set best_distance $distance
            }
            incr position
        }
    }
    lassign $best chain position neighbour member
    set neighbour_pin [$neighbour findITerm $pin_name]
    if {$neighbour_pin eq "NULL" || [$neighbour_pin getNet] eq "NULL"} {
        error "flow: $member of scan chain $chain has no net on $pin_name"
    }
    set scan_net [$neighbour_pin getNet]
    move_pin $iterm $scan_net
    move_pin $neighbour_pin $output
    dict set chains $chain [linsert [dict get $chains $chain] $position [$spare getName]]
    incr chained
    puts [format "flow: gate %s joins scan chain %d at position %d ahead of %s, %.1f um from the spare, %s from %s" \
        $name $chain $position $member [expr {$best_distance / $units}] $pin_name [$scan_net getName]]
}

# Write the chain order that the change leaves
if {$chained} {
    set listing [open $build_dir/scan_chains.txt w]
    puts $listing "# Scan chain order of $design_top after the metal-only change, written by flow/metal_eco.tcl"
    puts $listing "# chain position instance (position 0 reads scan_in, the last drives scan_out)"
    foreach chain [lsort -integer [dict keys $chains]] {
        set position 0
        foreach member [dict get $chains $chain] {
            puts $listing "$chain $position $member"
            incr position
        }
    }
    close $listing
    puts "flow: wrote $build_dir/scan_chains.txt with $chained flip-flops added"
} elseif {$chains_file ne ""} {
    file copy -force $chains_file $build_dir/scan_chains.txt
    puts "flow: copied $chains_file, which the change leaves as it is"
}

# Count segments, patches and vias of nets' wires by layer
proc wire_counts {nets} {
    set counts {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict incr counts "[[[$via getBottomLayer] getUpperLayer] getName] via"
            } elseif {[$shapes isPatch]} {
                dict incr counts "[[$shape getTechLayer] getName] patch"
            } else {
                dict incr counts "[[$shape getTechLayer] getName] segment"
            }
        }
    }
    return $counts
}

proc report_wire_counts {counts text} {
    foreach layer [[ord::get_db_tech] getLayers] {
        set found {}
        foreach {kind plural} {segment segments patch patches via vias} {
            if {[dict exists $counts "[$layer getName] $kind"]} {
                set number [dict get $counts "[$layer getName] $kind"]
                lappend found "$number [expr {$number == 1 ? $kind : $plural}]"
            }
        }
        if {[llength $found]} {
            puts "flow: $text [$layer getName]: [join $found {, }]"
        }
    }
}

# Drop a net that lost its last load, and take the wires off every touched net
set touched [lsort -unique $touched]
set routed {}

# A clock net keeps the tree's balance and rules, so the stage leaves every clock net alone
foreach net $touched {
    if {[$net getSigType] eq "CLOCK"} {
        error "flow: the change touches clock net [$net getName], which a metal-only change must not"
    }
}
report_wire_counts [wire_counts $touched] "wires taken off"

proc drop_net {net} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mark [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $mark
    }
    odb::dbNet_destroy $net
}

# A net whose driver lost every load is removed, so that its output is open like a free spare's
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
foreach net $touched {
    set loads [load_count $net]
    if {!$loads && [string match ${spare_prefix}_*_tie_* [$net getName]]} {
        puts "flow: tie net [$net getName] has no load left and is removed"
        drop_net $net
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {!$loads && $driver ne "" && ![llength [$net getBTerms]]
            && [[[$driver getInst] getMaster] getName] ni $tie_masters} {
        set open_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
        puts "flow: net [$net getName] has no load left and is removed, $open_pin is open"
        drop_net $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed $net
}
puts "flow: [llength $routed] nets to route again"

# Route the change on the layers that FLOW_METAL_LAYERS names, the signal layers where it is unset
set change_layers $signal_layers
if {[info exists ::env(FLOW_METAL_LAYERS)] && $::env(FLOW_METAL_LAYERS) ne ""} {
    set change_layers $::env(FLOW_METAL_LAYERS)
}
lassign [split $change_layers -] change_bottom change_top
foreach layer [list $change_bottom $change_top] {
    set found [[ord::get_db_tech] findLayer $layer]
    if {[llength [split $change_layers -]] != 2 || $found eq "NULL" || [$found getType] ne "ROUTING"} {
        error "flow: the change's layers are '$change_layers', not two routing layers such as Metal2-Metal3"
    }
}
if {$change_layers ne $signal_layers} {
    set_routing_layers -signal $change_layers -clock $clock_layers
    puts "flow: the change is routed on $change_layers"
}

# Hold every other net with wire above the change's top layer as fixed wire while the detailed route runs. With a
# lower top layer the detailed route would route such nets anew below it, and so move most of the design's wires.
set held {}
if {$change_layers ne $signal_layers} {
    set top_level [[[ord::get_db_tech] findLayer $change_top] getRoutingLevel]
    set change_nets {}
    foreach net $routed {
        dict set change_nets $net 1
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getWireType] ne "ROUTED" || [dict exists $change_nets $net]} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                $net setWireType FIXED
                lappend held $net
                break
            }
        }
    }
    puts "flow: [llength $held] nets with wire above $change_top are held as they are"
}

# Route the touched nets, around the wires that stay
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_eco.drc.rpt -bottom_routing_layer $change_bottom \
    -top_routing_layer $change_top -verbose 1

# Free the held wires, and give the design its signal layers again
foreach net $held {
    $net setWireType ROUTED
}
if {$change_layers ne $signal_layers} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Report the layers of the touched nets' new wires
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        puts "flow: net [$net getName] has no wire"
    }
}
report_wire_counts [wire_counts $routed] "change wires on"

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

# List the spare that each gate of the change became
set file [open $build_dir/spares_used.txt w]
puts $file "# Gates of $change_file and their spares, written by flow/metal_eco.tcl"
foreach name [lsort [array names spares]] {
    puts $file "$name [$spares($name) getName] [[$spares($name) getMaster] getName]"
}
close $file
write_verilog $build_dir/final.v
puts "flow: wrote $build_dir/final.v"
