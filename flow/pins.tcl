# Pin placement

source [file dirname [info script]]/session.tcl
open_stage macros

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / $units}]
set die_top [expr {[$die yMax] / $units}]

# Find the macros along the north and south edges of the core, from west to east
set edge_macros(north) {}
set edge_macros(south) {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
    if {[$box yMax] >= [$core yMax] - $macro_halo * $units} {
        lappend edge_macros(north) $span
    } elseif {[$box yMin] <= [$core yMin] + $macro_halo * $units} {
        lappend edge_macros(south) $span
    }
}
foreach edge {north south} {
    set edge_macros($edge) [lsort -real -index 0 $edge_macros($edge)]
}

set edge_side {north top south bottom east right west left}

# Work out the stretch of an edge for each kind of region
proc edge_stretch {edge region} {
    set low $::pin_corner_avoidance
    set length [expr {$edge in {north south} ? $::die_right : $::die_top}]
    set macros [expr {$edge in {north south} ? $::edge_macros($edge) : {}}]
    switch $region {
        whole {
            return [list $low [expr {$length - $::pin_corner_avoidance}]]
        }
        west_end {
            # Stay west of the first macro's halo, so that the pins reach the logic without a detour
            set high [expr {$length / 2.0}]
            if {[llength $macros]} {
                set high [expr {min($high, [lindex $macros 0 0] - $::macro_halo)}]
            }
            if {$high - $low < 50.0} {
                set high [expr {$length / 2.0}]
            }
            return [list $low $high]
        }
        centre {
            # Take the gap between macros nearest the middle, so that the pins see no macro below them
            set best {}
            foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
                set gap [list [lindex $left 1] [lindex $right 0]]
                set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $length / 2.0)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$gap]
                }
            }
            if {$best ne ""} {
                return [lrange $best 1 2]
            }
            return [list [expr {($length - $::clock_pin_span) / 2.0}] [expr {($length + $::clock_pin_span) / 2.0}]]
        }
    }
    error "flow: unknown pin region $region"
}

# Constrain each group of ports to its stretch
set constrained {}
foreach {pattern edge region} $pin_regions {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        error "flow: no port matches $pattern"
    }
    set names [lmap port $ports { get_name $port }]
    lassign [edge_stretch $edge $region] low high
    set side [dict get $edge_side $edge]
    puts [format "flow: %-8s %3d ports on the %s edge from %.1f to %.1f um" $pattern [llength $names] $edge $low $high]
    set_io_pin_constraint -pin_names $names -region $side:$low-$high
    lappend constrained {*}$names
}

# Stop on a port that no region names
foreach port [get_ports *] {
    if {[get_name $port] ni $constrained} {
        error "flow: port [get_name $port] has no edge"
    }
}

if {$pin_table eq ""} {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks
} else {
    # Every signal pin where a released abstract has it (scripts/lef_pins.py table)
    set input [open $pin_table]
    set placed 0
    foreach line [split [read $input] \n] {
        set words [regexp -all -inline {[^ ;]+} $line]
        if {[lindex $words 0] ne "pin" || [lindex $words 3] in {POWER GROUND}} continue
        if {[llength $words] != 9} {
            error "flow: $pin_table: pin [lindex $words 1] has not exactly one shape"
        }
        lassign [lrange $words 4 end] layer x1 y1 x2 y2
        place_pin -pin_name [lindex $words 1] -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] \
            [expr {($y1 + $y2) / 2.0}]] -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    close $input
    if {$placed != [llength [get_ports *]]} {
        error "flow: $pin_table places $placed pins of [llength [get_ports *]] ports"
    }
    puts "flow: placed $placed pins from $pin_table"
}

save_stage pins
