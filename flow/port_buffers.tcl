# Port buffers at the pins

# Net beyond a port's buffer at its pin, or the port's own net where it has none
proc port_buffer_output {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return $net
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match ${::port_buffer_prefix}_* [$inst getName]]} {
        return $net
    }
    [$inst findITerm X] getNet
}

# Box-to-box distance in dbu between a pin shape and a cell placed at x y
proc port_distance {pin x y width height} {
    set dx [expr {max(0, max([$pin xMin] - ($x + $width), $x - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - ($y + $height), $y - [$pin yMax]))}]
    expr {$dx + $dy}
}

# Nearest free place to a pin, over the row segments within reach, as {distance x y orient}
proc port_place {pin width height} {
    set best {}
    set reach [expr {round($::port_buffer_reach * $::port_units)}]
    foreach row $::port_rows {
        lassign $row x0 x1 y orient site_width
        if {$y > [$pin yMax] + $reach || $y + $height < [$pin yMin] - $reach} continue
        if {$x1 - $x0 < $width} continue

        # Start at the site under the pin and walk out both ways past the cells placed on this row
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set start [expr {$x0 + max(0, min(($centre - $x0) / $site_width, ($x1 - $x0 - $width) / $site_width)) * $site_width}]
        foreach step [list $site_width -$site_width] {
            for {set x $start} {$x >= $x0 && $x + $width <= $x1} {incr x $step} {
                set distance [port_distance $pin $x $y $width $height]
                if {$best ne "" && $distance >= [lindex $best 0]} break
                set free 1
                foreach taken [dict get $::port_taken $y] {
                    lassign $taken low high
                    if {$x < $high && $x + $width > $low} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $distance $x $y $orient]
                    break
                }
            }
        }
    }
    return $best
}

# Find or insert each port's buffer, and fix it at the nearest free place to its pin
proc place_port_buffers {} {
    set ::port_block [ord::get_db_block]
    set ::port_units [expr {double([$::port_block getDbUnitsPerMicron])}]

    # Row segments, and the spans already taken on each
    set ::port_rows {}
    set ::port_taken {}
    foreach row [$::port_block getRows] {
        set box [$row getBBox]
        lappend ::port_rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
        dict set ::port_taken [$box yMin] {}
    }
    foreach inst [$::port_block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach row $::port_rows {
            lassign $row x0 x1 y
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend ::port_taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Find or insert each port's buffer
    set port_buffers {}
    foreach bterm [$::port_block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            puts "flow: port $name has no load, left without a buffer"
            continue
        }
        set cell [expr {$name in $::port_clock_names ? $::port_clock_buffer : $::port_buffer}]
        set single [expr {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
        if {[$bterm getIoType] eq "INPUT"} {
            if {$single} {
                set inst [[lindex $iterms 0] getInst]
            } else {
                set added [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${::port_buffer_prefix}_in \
                    -net_name ${::port_buffer_prefix}_in_net]
                set inst [$::port_block findInst $added]
                if {$inst eq "NULL"} {
                    set inst [$::port_block findInst [get_full_name $added]]
                }
            }
        } elseif {$single && [[lindex $iterms 0] isOutputSignal]} {
            set inst [[lindex $iterms 0] getInst]
        } else {
            error "flow: output port $name is not driven by a buffer of its own"
        }
        lappend port_buffers [list $bterm $inst]
    }

    # Place each buffer at the nearest free place to its pin, the ports in pin order along the edges
    set placed 0
    set farthest 0.0
    foreach entry $port_buffers {
        lassign $entry bterm inst
        set pin [$bterm getBBox]
        set master [$inst getMaster]
        set place [port_place $pin [$master getWidth] [$master getHeight]]
        if {$place eq ""} {
            error "flow: no free row within $::port_buffer_reach um of port [$bterm getName]"
        }
        lassign $place distance x y orient

        # Name the buffer after its port, so that later steps and checks know it
        $inst rename [format "%s_%s" $::port_buffer_prefix [string map {[ _ ] _} [$bterm getName]]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::port_taken $y [list $x [expr {$x + [$master getWidth]}]]
        set_dont_touch [$inst getName]
        set_dont_touch [[$bterm getNet] getName]
        set farthest [expr {max($farthest, $distance / $::port_units)}]
        incr placed
        if {$distance / $::port_units > 2 * $::port_buffer_distance} {
            puts [format "flow: port %s has its buffer %.1f um from the pin" [$bterm getName] [expr {$distance / $::port_units}]]
        }
    }
    puts [format "flow: placed %d port buffers at their pins, the farthest %.1f um away" $placed $farthest]
}
