# Scan chain stitching

source [file dirname [info script]]/session.tcl
open_stage global_place

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set scan_masters [dict values $scan_twins]
set gate_master [lindex $clock_gates 0]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::gate_master} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort the scan flops of each clock by placement
foreach {clock count} $scan_chains {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {$spare_prefix ne "" && [string match ${spare_prefix}_* [$inst getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        error "flow: scan flop [$inst getName] is clocked from '$port', which has no scan chain"
    }
    lappend flops($port) [list $inst {*}[centre $inst]]
}

# Order each clock's flops in a serpentine of horizontal bands, west to east in even bands
proc serpentine {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {int(floor($y / $::scan_band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $inst $band $along]
    }
    lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }
}

# Match a synchronizer stage by its name without escapes
proc synchronizer_stage {inst stage} {
    set name [string map {\\ {}} [$inst getName]]
    foreach sync $::reset_synchronizers {
        if {[string first "$sync.stage\[$stage\]" $name] == 0} {
            return 1
        }
    }
    return 0
}

# Keep each synchronizer's first stage right before its second, so that its Q reads nothing else
proc join_synchronizers {order} {
    foreach sync $::reset_synchronizers {
        set names [lmap inst $order { string map {\\ {}} [$inst getName] }]
        set first [lsearch -glob $names "$sync.stage?0?*"]
        set second [lsearch -glob $names "$sync.stage?1?*"]
        if {$first < 0 || $second < 0} continue
        set inst [lindex $order $first]
        set order [lreplace $order $first $first]
        if {$first < $second} {
            incr second -1
        }
        set order [linsert $order $second $inst]
    }
    return $order
}

# Split each clock's flops into chains of equal length
set chains {}
set chain_clocks {}
foreach {clock count} $scan_chains {
    set order [join_synchronizers [serpentine $flops($clock)]]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {[llength $order] / $count + ($chain < [llength $order] % $count)}]
        lappend chains [lrange $order $start [expr {$start + $length - 1}]]
        lappend chain_clocks $clock
        incr start $length
    }
}

# End no chain on a first stage. Where a cut falls between the two stages, swap the flop before the first stage with
# the second stage, so that both stages stay together and every length stays the same.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![synchronizer_stage [lindex $members end] 0]} continue
    set next [lindex $chains [expr {$chain + 1}]]
    if {[lindex $chain_clocks $chain] eq [lindex $chain_clocks $chain+1] && [synchronizer_stage [lindex $next 0] 1]} {
        set before [lindex $members end-1]
        set members [lreplace $members end-1 end [lindex $members end] [lindex $next 0]]
        lset chains [expr {$chain + 1}] 0 $before
    } else {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lset chains $chain $members
}

# Stitch each chain from its scan input, Q to the next SCD, and buffer the last Q to its scan output
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clock [lindex $chain_clocks $chain]
    foreach member $members {
        if {[synchronizer_stage $member 0] && $member eq [lindex $members end]} {
            error "flow: chain $chain ends on [$member getName]"
        }
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach member $members {
        set scan_data [$member findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$member findITerm Q] getNet]
    }

    # Free the scan output from the constant that the RTL drives, a tie cell or a buffer behind one
    set output [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || ($master ne [lindex $tie_low 0] && ![string match sg13g2_buf_* $master])} {
            error "flow: scan_out\[$chain\] has [$inst getName] on its net besides its driver"
        }
        set tied [expr {$master eq [lindex $tie_low 0] ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set last [lindex $members end]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts [format "flow: chain %d on %s has %d flops, from %s to %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [$last getName]]
}

# Write the chain order for the flush test
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# Scan chain order of $design_top, written by flow/scan_stitch.tcl"
puts $listing "# chain position instance (position 0 reads scan_in, the last drives scan_out)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position 0
    foreach member [lindex $chains $chain] {
        puts $listing "$chain $position [$member getName]"
        incr position
    }
}
close $listing
puts "flow: wrote $build_dir/scan_chains.txt"

# Buffer the scan enable as a tree, fanout at most its limit, by cutting its loads in halves across the longer side.
# Timing-driven placement and repair string the untimed enable into a chain about 30 buffers deep, and repair takes a
# plain tree apart again to save area, so the tree's buffers are kept from later edits.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]
}

# Take out the buffers and inverter pairs that synthesis and placement strung on the enable
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set pending [list [list $enable_net 0]]
set repeaters {}
set loads {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lappend repeaters $inst
            lappend pending [list [[output_iterm $inst] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        } elseif {$inverted} {
            error "flow: [$inst getName] reads $scan_enable_port inverted"
        } else {
            lappend loads [list $iterm {*}[centre $inst]]
        }
    }
}
foreach inst $repeaters {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "flow: removed [llength $repeaters] buffers and inverters from $scan_enable_port"
set level 0
set enable_buffers {}
while {[llength $loads] > $scan_enable_fanout} {
    set enable_master [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
    incr level
    set next {}
    set index 0
    foreach group [split_loads $loads $scan_enable_fanout] {
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${level}_$index"]
        set x 0.0
        set y 0.0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
        }
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $buffer setPlacementStatus PLACED
        lappend enable_buffers $buffer
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "flow: scan enable level $level has $index buffers"
    set loads $next
}
foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $enable_net
}
foreach buffer $enable_buffers {
    $buffer setDoNotTouch 1
}
puts "flow: buffered $scan_enable_port with [llength $enable_buffers] buffers in $level levels"

connect_supplies
report_stage_area scan_stitch
save_stage scan_stitch
