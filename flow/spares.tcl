# Spare cell islands

set spare_block [ord::get_db_block]
set spare_units [expr {double([$spare_block getDbUnitsPerMicron])}]
set spare_core [$spare_block getCoreArea]

# Row segments left by the macro halos, by their lower edge
proc spare_rows {} {
    set rows {}
    foreach row [$::spare_block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

# Island footprint in dbu: the widest of its rows once the cells are dealt out, widest cell first
proc spare_layout {} {
    set cells {}
    foreach {master count} $::spare_island {
        set width [[[ord::get_db] findMaster $master] getWidth]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master $width]
        }
    }
    set widths [lrepeat $::spare_island_rows 0]
    set rows [lrepeat $::spare_island_rows {}]
    foreach cell [lsort -integer -decreasing -index 1 $cells] {
        set row 0
        for {set index 1} {$index < $::spare_island_rows} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $row]} {
                set row $index
            }
        }
        lset rows $row [concat [lindex $rows $row] [list [lindex $cell 0]]]
        lset widths $row [expr {[lindex $widths $row] + [lindex $cell 1]}]
    }
    list $rows [tcl::mathfunc::max {*}$widths]
}

# Whether a box in um keeps clear of the core's edge, the macro halos and the islands taken so far
proc spare_clear {box} {
    lassign $box x0 y0 x1 y1
    set edge $::spare_edge_clearance
    set core $::spare_core
    set units $::spare_units
    if {$x0 < [$core xMin] / $units + $edge || $y0 < [$core yMin] / $units + $edge
        || $x1 > [$core xMax] / $units - $edge || $y1 > [$core yMax] / $units - $edge} {
        return 0
    }
    foreach inst [$::spare_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        set halo $::macro_halo
        if {$x1 > [$macro xMin] / $units - $halo && $x0 < [$macro xMax] / $units + $halo
            && $y1 > [$macro yMin] / $units - $halo && $y0 < [$macro yMax] / $units + $halo} {
            return 0
        }
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    foreach island $::spare_centres {
        lassign $island other_x other_y
        if {hypot($cx - $other_x, $cy - $other_y) < $::spare_island_spacing} {
            return 0
        }
    }
    return 1
}

# Island centres: the control regions' finer grid first, then the regular grid
lassign [spare_layout] spare_rows_cells spare_width
set spare_height [expr {$spare_island_rows * [lindex [site_size] 1]}]
set spare_width_um [expr {$spare_width / $spare_units}]
set spare_centres {}
set spare_regions {}
foreach {name region} $spare_dense_regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, int(($x1 - $x0) / $spare_dense_pitch) + 1)}]
    set lines [expr {max(1, int(($y1 - $y0) / $spare_dense_pitch) + 1)}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set cx [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
            set cy [expr {$y0 + ($y1 - $y0) * ($line + 0.5) / $lines}]
            set box [list [expr {$cx - $spare_width_um / 2}] [expr {$cy - $spare_height / 2}] \
                [expr {$cx + $spare_width_um / 2}] [expr {$cy + $spare_height / 2}]]
            if {[spare_clear $box]} {
                lappend spare_centres [list $cx $cy $name]
            }
        }
    }
}
lassign $spare_grid pitch_x pitch_y
set core_x0 [expr {[$spare_core xMin] / $spare_units}]
set core_y0 [expr {[$spare_core yMin] / $spare_units}]
set core_x1 [expr {[$spare_core xMax] / $spare_units}]
set core_y1 [expr {[$spare_core yMax] / $spare_units}]
set columns [expr {int(($core_x1 - $core_x0) / $pitch_x)}]
set lines [expr {int(($core_y1 - $core_y0) / $pitch_y)}]
set offset_x [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $pitch_x) / 2.0}]
set offset_y [expr {$core_y0 + ($core_y1 - $core_y0 - ($lines - 1) * $pitch_y) / 2.0}]
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set cx [expr {$offset_x + $column * $pitch_x}]
        set cy [expr {$offset_y + $line * $pitch_y}]
        set box [list [expr {$cx - $spare_width_um / 2}] [expr {$cy - $spare_height / 2}] \
            [expr {$cx + $spare_width_um / 2}] [expr {$cy + $spare_height / 2}]]
        if {[spare_clear $box]} {
            lappend spare_centres [list $cx $cy grid]
        }
    }
}

# Clock of an island's flip-flops: the AXI4-Lite slave's regions take aclk
proc spare_clock {cx cy} {
    foreach region $::spare_aclk_regions {
        lassign $region x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            return aclk
        }
    }
    return clk
}

# Lay each island on whole rows and sites, fixed, its inputs on tie-low cells of at most spare_tie_fanout pins
set rows [spare_rows]
set row_bottoms [lsort -integer [dict keys $rows]]
set report [open $report_dir/spares.txt w]
puts $report [format "%-6s %-9s %9s %9s %-5s" island region x_um y_um clock]
set island 0
set spare_count 0
set flop_count 0
foreach centre $spare_centres {
    lassign $centre cx cy region

    # Find the lowest row of the island and check that its rows run under the whole island
    set bottom [expr {round(($cy - $spare_height / 2) * $spare_units)}]
    set first [lindex [lsort -integer -index 1 [lmap y $row_bottoms { list $y [expr {abs($y - $bottom)}] }]] 0 0]
    set first_index [lsearch -exact $row_bottoms $first]
    set island_rows [lrange $row_bottoms $first_index [expr {$first_index + $spare_island_rows - 1}]]
    set left [expr {round(($cx - $spare_width_um / 2) * $spare_units)}]
    set fits [expr {[llength $island_rows] == $spare_island_rows}]
    set segments {}
    foreach y $island_rows {
        set found ""
        foreach segment [dict get $rows $y] {
            lassign $segment x0 x1 orient site_width
            if {$left >= $x0 && $left + $spare_width <= $x1} {
                set found $segment
            }
        }
        if {$found eq ""} {
            set fits 0
            break
        }
        lappend segments $found
    }
    if {!$fits} {
        puts "flow: spare island at [format {%.0f %.0f} $cx $cy] um has no rows under it, left out"
        continue
    }

    set clock [spare_clock $cx $cy]
    set clock_net [[$spare_block findBTerm $clock] getNet]
    set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
    set tie_pin [lindex $tie_low 1]
    set inputs {}
    set ties {}
    set cells {}
    foreach y $island_rows segment $segments row_cells $spare_rows_cells {
        lassign $segment x0 x1 orient site_width
        set x [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
        foreach master_name $row_cells {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $spare_block $master [format "%s_%d_%d" $spare_prefix $island [llength $cells]]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend cells $inst
            if {$master_name eq [lindex $tie_low 0]} {
                lappend ties $inst
                continue
            }
            if {$master_name in [list [lindex $tie_high 0] $antenna_diode]} continue
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    lappend inputs $iterm
                }
            }
            if {[$master getName] eq $spare_flop} {
                incr flop_count
            }
        }
    }
    if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
        error "flow: a spare island has [llength $inputs] inputs for [llength $ties] tie cells"
    }

    # Deal the inputs out to the tie cells
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $spare_block [format "%s_%d_tie_%d" $spare_prefix $island $index]]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        set_dont_touch [$net getName]
        incr index
    }

    # Leave the flip-flops free for the tree builder, which connects their clock pins
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            set_dont_touch [$inst getName]
        }
    }
    puts $report [format "%-6d %-9s %9.1f %9.1f %-5s" $island $region $cx $cy $clock]
    incr spare_count [llength $cells]
    incr island
}
close $report
puts [format "flow: placed %d spare islands, %d cells with %d flip-flops" $island $spare_count $flop_count]
