# Scan flip-flop swap

source [file dirname [info script]]/session.tcl
open_stage pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "flow: port $scan_enable_port drives no net"
}

# Replace each plain flip-flop by its scan twin, on the same nets and place, with the scan enable on SCE. Until the
# chains are stitched, each flop's scan input reads its own Q.
set swapped 0
set loops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $connections Q]} {
        set loop_net [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_flop findITerm Q] connect $loop_net
        dict set connections Q $loop_net
        incr loops
    }
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "flow: swapped $swapped flip-flops for scan flip-flops, $loops of them with an unread Q"

# Follow a net back through buffers to its source: a port's name or the master of the cell that drives it
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            return [$master getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Put the scan enable on every clock gate whose test enable synthesis tied off
lassign $clock_gates gate_master test_pin
set tie_master [lindex $tie_low 0]
set retied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set iterm [$inst findITerm $test_pin]
    set net [$iterm getNet]
    set source [expr {$net eq "NULL" ? "" : [net_source $net]}]
    if {$source eq $scan_enable_port} continue
    if {$net ne "NULL" && $source ne $tie_master} {
        error "flow: clock gate [$inst getName] has its test enable on [$net getName], not on $scan_enable_port"
    }
    $iterm disconnect
    $iterm connect $scan_enable
    incr retied
}
puts "flow: put $scan_enable_port on the test enable of $retied clock gates"

# Remove buffers and tie cells that drive nothing now
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne $tie_master && ![string match sg13g2_buf_* $master]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}

connect_supplies

report_stage_area scan_swap
save_stage scan_swap
