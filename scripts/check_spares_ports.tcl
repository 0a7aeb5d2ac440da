# Spare cells and port buffers

source [file dirname [info script]]/../flow/settings.tcl

set passed 0
set failed 0
proc judge {ok text} {
    if {$ok} {
        incr ::passed
        puts "spares and ports: pass  $text"
    } else {
        incr ::failed
        puts "spares and ports: FAIL  $text"
    }
}

# Spare components of a DEF, by name, with master, status, place and orientation
proc spare_components {path} {
    set found {}
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp "^ *- (${::spare_prefix}_\[0-9_\]+) (\[^ \]+)(.*);" $line -> name master rest]} {
            if {![regexp {\+ (PLACED|FIXED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \) ([A-Z]+)} $rest -> status x y orient]} {
                error "spares and ports: no placement in the line of $name in $path"
            }
            dict set found $name [list $master $status $x $y $orient]
        }
    }
    close $file
    if {!$inside} {
        error "spares and ports: $path has no COMPONENTS section"
    }
    return $found
}

if {$spare_prefix eq "" || $port_buffer_distance eq ""} {
    error "spares and ports: the level's settings give no spare cells or port buffers"
}

# Spares as placed and as finished
puts "spares and ports: reading the spares of $::env(FLOW_PLACED_DEF)"
set placed [spare_components $::env(FLOW_PLACED_DEF)]
puts "spares and ports: reading $::env(FLOW_DEF)"
set finished [spare_components $::env(FLOW_DEF)]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Every island whole, fixed, and where placement put it
set island_size 0
foreach {master count} $spare_island {
    incr island_size $count
}
set islands {}
dict for {name entry} $finished {
    regexp "^${spare_prefix}_(\[0-9\]+)_" $name -> island
    dict lappend islands $island $name
}
set broken {}
dict for {island names} $islands {
    set masters {}
    foreach name $names {
        dict incr masters [lindex [dict get $finished $name] 0]
    }
    foreach {master count} $spare_island {
        if {![dict exists $masters $master] || [dict get $masters $master] != $count} {
            lappend broken $island
            break
        }
    }
    if {[llength $names] != $island_size} {
        lappend broken $island
    }
}
judge [expr {[dict size $islands] > 0 && ![llength $broken]}] \
    "[dict size $islands] spare islands of $island_size cells each, [dict size $finished] cells [lrange [lsort -unique $broken] 0 4]"
set moved {}
dict for {name entry} $placed {
    if {![dict exists $finished $name] || [dict get $finished $name] ne $entry} {
        lappend moved $name
    }
}
judge [expr {![llength $moved] && [dict size $placed] == [dict size $finished]}] \
    "spares fixed and unchanged from placement to the final layout, [dict size $placed] placed, [llength $moved] changed [lrange $moved 0 4]"
set loose {}
dict for {name entry} $finished {
    if {[lindex $entry 1] ne "FIXED"} {
        lappend loose $name
    }
}
judge [expr {![llength $loose]}] "every spare is FIXED [lrange $loose 0 4]"

# Spare pins: outputs open, inputs on their island's tie-low cells within the fanout bound, clocks on the tree
set open_outputs 0
set live_outputs {}
set untied {}
set clocked 0
set unclocked {}
set tie_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}_* $name]} continue
    regexp "^${spare_prefix}_(\[0-9\]+)_" $name -> island
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$master eq [lindex $tie_low 0]} continue
            if {$net eq "NULL"} {
                incr open_outputs
            } else {
                lappend live_outputs $name/[$mterm getName]
            }
            continue
        }
        if {$master eq $spare_flop && [$mterm getName] eq "CLK"} {
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[$other getInst] getMaster]
                    }
                }
            }
            if {$driver ne "" && [string match sg13g2_buf_* [$driver getName]]} {
                incr clocked
            } else {
                lappend unclocked $name
            }
            continue
        }
        if {[$mterm getIoType] ne "INPUT"} continue
        set tie ""
        if {$net ne "NULL" && [string match ${spare_prefix}_${island}_tie_* [$net getName]]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq [lindex $tie_low 0]} {
                    set tie [$net getName]
                }
            }
        }
        if {$master eq $antenna_diode} continue
        if {$tie eq ""} {
            lappend untied $name/[$mterm getName]
        } else {
            dict incr tie_nets $tie
        }
    }
}
judge [expr {![llength $live_outputs]}] "every spare output open, $open_outputs outputs [lrange $live_outputs 0 4]"
judge [expr {![llength $untied]}] "every spare input on a tie-low cell of its island [lrange $untied 0 4]"
set crowded [dict filter $tie_nets script {net count} { expr {$count > $spare_tie_fanout} }]
judge [expr {![dict size $crowded]}] "[dict size $tie_nets] tie nets, none with more than $spare_tie_fanout pins [dict keys $crowded]"
judge [expr {$clocked > 0 && ![llength $unclocked]}] "$clocked spare flip-flops clocked by a tree buffer [lrange $unclocked 0 4]"

# Reach of the islands: each flip-flop's distance to the nearest island's centre
set centres {}
dict for {island names} $islands {
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [dict get $finished $name] master status inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    lappend centres [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
set reaches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins] || [string match ${spare_prefix}_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend reaches [expr {$nearest / $units}]
}
set reaches [lsort -real $reaches]
set count [llength $reaches]
puts [format "spares and ports: %d flip-flops reach the nearest island within %.0f um at the median, %.0f um at the 95th percentile and %.0f um at most" \
    $count [lindex $reaches [expr {$count / 2}]] [lindex $reaches [expr {int(0.95 * ($count - 1))}]] [lindex $reaches end]]

# Each port's first or last cell a fixed, untouchable buffer at its pin
set far {}
set unbuffered {}
set largest 0.0
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match ${port_buffer_prefix}_* [$inst getName]]
        || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![$inst isFixed]} {
        lappend unbuffered $name
        continue
    }
    incr buffered
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set dx [expr {max(0, [$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax])}]
    set dy [expr {max(0, [$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax])}]
    set distance [expr {($dx + $dy) / $units}]

    # Where the macro halos leave no row within the bound, the nearest row sets it
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_dx [expr {max(0, [$pin xMin] - [$row_box xMax], [$row_box xMin] - [$pin xMax])}]
        set row_dy [expr {max(0, [$pin yMin] - [$row_box yMax], [$row_box yMin] - [$pin yMax])}]
        set row_distance [expr {($row_dx + $row_dy) / $units}]
        if {$nearest eq "" || $row_distance < $nearest} {
            set nearest $row_distance
        }
    }
    if {$distance > $nearest + $port_buffer_distance} {
        lappend far [format "%s %.1f um" $name $distance]
    }
    if {$nearest > 2 * $core_margin} {
        puts [format "spares and ports: %s has its nearest row %.1f um away and its buffer %.1f um" $name $nearest $distance]
    }
    set largest [expr {max($largest, $distance - $nearest)}]
}
judge [expr {![llength $unbuffered]}] "$buffered ports each with one fixed port buffer [lrange $unbuffered 0 4]"
judge [expr {![llength $far]}] [format "port buffers within %.0f um of the row nearest their pins, the largest %.1f um %s" \
    $port_buffer_distance $largest [lrange $far 0 4]]

puts "spares and ports: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
