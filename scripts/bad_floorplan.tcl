# Layout that breaks the floorplan rules

source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Mirror the first macro of the north row
set path [lindex $north_row 0]
foreach inst [$block getInsts] {
    set parts [split [string map {. / \\ {}} [$inst getName]] /]
    set name [join [lsearch -all -inline -not -glob $parts g_*] /]
    if {[[$inst getMaster] isBlock] && [string match $path/* $name]} {
        set macro $inst
    }
}
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation [$box xMin] [$box yMin]
puts "bad floorplan: mirrored [$macro getName]"

# Move a buffer into that macro's halo
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + int(10 * $units)}] [$box yMin]
        puts "bad floorplan: moved [$inst getName] next to the macro"
        break
    }
}

# Put one scan flip-flop back to its plain twin
set plain_of {}
dict for {plain scan} $scan_twins {
    dict set plain_of $scan $plain
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $plain_of $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && $pin ni {SCD SCE}} {
            dict set connections $pin [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $plain_of $master]] $name]
    dict for {pin net} $connections {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect $net
        }
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    puts "bad floorplan: made $name a plain flip-flop"
    break
}

write_def $::env(FLOW_BAD_DEF)
puts "bad floorplan: wrote $::env(FLOW_BAD_DEF)"
