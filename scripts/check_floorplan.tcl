# Floorplan and scan rules

source [file dirname [info script]]/../flow/settings.tcl

set passed 0
set failed 0
proc judge {ok text} {
    if {$ok} {
        incr ::passed
        puts "floorplan: pass  $text"
    } else {
        incr ::failed
        puts "floorplan: FAIL  $text"
    }
}

# Read the placed design
puts "floorplan: reading $::env(FLOW_DEF)"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {int(round($macro_halo * $units))}]

# Give an instance's path in units, without generate scopes (g_*)
proc plain_name {inst} {
    set parts [split [string map {. / \\ {}} [$inst getName]] /]
    join [lsearch -all -inline -not -glob $parts g_*] /
}

proc box_list {box {margin 0}} {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc boxes_overlap {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

# Split the instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Utilization of cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
judge [expr {$utilization <= $utilization_max}] \
    [format "utilization %.1f%% of the core, at most %.1f%%" $utilization $utilization_max]

# Each planned macro in its place and orientation
set planned {}
foreach {path master} $north_row { lappend planned $path $master R0 }
foreach {path master} $south_row { lappend planned $path $master MX }
lappend planned {*}$window_delay R0
foreach {path master} $window_coefficients { lappend planned $path $master MX }
set orientations {R0 MX}
foreach {path master} $result_buffers {
    set orientations [lassign $orientations orientation]
    lappend planned $path $master $orientation
}
set found 0
foreach {path master orientation} $planned {
    set matches {}
    foreach inst $macros {
        if {[string match $path/* [plain_name $inst]] && [string match $master* [[$inst getMaster] getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        judge 0 "one $master under $path, found [llength $matches]"
        continue
    }
    incr found
    set inst [lindex $matches 0]
    judge [expr {[$inst getOrient] eq $orientation}] "$path is $orientation, found [$inst getOrient]"
}
judge [expr {$found == [llength $macros]}] "every one of the [llength $macros] macros is in the plan"

# Macros inside the core and clear of each other's halo
foreach inst $macros {
    set box [$inst getBBox]
    judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "[plain_name $inst] lies inside the core"
}
set crowded {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$gap < $halo} {
            lappend crowded "[plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]]"
        }
    }
}
judge [expr {![llength $crowded]}] "macros at least $macro_halo um apart [join [lrange $crowded 0 2] {, }]"

# No standard cell or row inside a macro's halo
set keep_outs [lmap inst $macros { box_list [$inst getBBox] $halo }]
set intruders {}
foreach inst $cells {
    set box [box_list [$inst getBBox]]
    foreach zone $keep_outs {
        if {[boxes_overlap $box $zone]} {
            lappend intruders [plain_name $inst]
            break
        }
    }
}
judge [expr {![llength $intruders]}] "no cell in a macro halo [lrange $intruders 0 2]"
set rows_inside 0
foreach row [$block getRows] {
    set box [box_list [$row getBBox]]
    foreach zone $keep_outs {
        if {[boxes_overlap $box $zone]} {
            incr rows_inside
            break
        }
    }
}
judge [expr {$rows_inside == 0}] "no placement row in a macro halo, found $rows_inside"

# Pins on their edges and layers
set edge_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern edge region} $pin_regions {
        if {[string match $pattern $name]} {
            dict set edge_of $name [list $edge $region]
            break
        }
    }
}
set allowed_layers {Metal2 Metal3 Metal4 Metal5}
set misplaced {}
set checked_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr checked_pins
    if {![dict exists $edge_of $name]} {
        lappend misplaced "$name (no rule)"
        continue
    }
    lassign [dict get $edge_of $name] edge region
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set on_edge [dict get {
                west  {[$shape xMin] <= [$die xMin]}
                east  {[$shape xMax] >= [$die xMax]}
                north {[$shape yMax] >= [$die yMax]}
                south {[$shape yMin] <= [$die yMin]}
            } $edge]
            set ok [expr $on_edge]
            if {$region eq "west_end" && $x > [$die xMin] + [$die dx] / 2} {
                set ok 0
            }
            if {$region eq "centre" && abs($x - [$die xMin] - [$die dx] / 2) > [$die dx] / 6} {
                set ok 0
            }
            if {!$ok || $layer ni $allowed_layers} {
                lappend misplaced "$name ($layer at [format %.1f [expr {$x / $units}]] um)"
            }
        }
    }
}
judge [expr {![llength $misplaced]}] "$checked_pins signal pins on their edges, on Metal2 to Metal5 [lrange $misplaced 0 3]"

# Signal routing within Metal1 to Metal5, supplies on TopMetal1 at most
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set range_ok 1
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > $top_level} {
            set range_ok 0
        }
    }
}
judge $range_ok "routing layers $signal_layers for signals and $clock_layers for clocks lie within Metal1 to Metal5"
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
judge [expr {$high_wires == 0}] "no signal wire above Metal5, found $high_wires"
set top_metal2 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
judge [expr {$top_metal2 == 0}] "no supply shape on TopMetal2, found $top_metal2"

# Every flip-flop a scan flip-flop, its scan enable fed from the port
proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set plain {}
set scan_flops 0
set loose_enables {}
set spares 0
foreach inst $cells {
    set master [[$inst getMaster] getName]

    # Spare flip-flops stay off the chains with their test enable tied low until a change uses them
    if {$spare_prefix ne "" && [string match ${spare_prefix}_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[dict exists $scan_twins $master] || ([string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master])} {
        lappend plain [plain_name $inst]
        continue
    }
    if {$master in [dict values $scan_twins] || $master eq [lindex $clock_gates 0]} {
        if {$master ne [lindex $clock_gates 0]} {
            incr scan_flops
        }
        set enable [[$inst findITerm SCE] getNet]
        if {[scan_source $enable] ne $scan_enable_port} {
            lappend loose_enables [plain_name $inst]
        }
    }
}
judge [expr {![llength $plain]}] "no plain flip-flop, found [llength $plain] [lrange $plain 0 2]"
judge [expr {$scan_flops > 0 && ![llength $loose_enables]}] \
    "$scan_flops scan flip-flops and every clock gate take $scan_enable_port on SCE [lrange $loose_enables 0 2]"
if {$spares} {
    puts "floorplan: $spares spare cells left out of the scan rules"
}

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
