# Control unit regions

source [file dirname [info script]]/../flow/settings.tcl

# Read a routed design
puts "regions: reading $::env(FLOW_DEF)"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set regions {
    axi              u_axi/*
    sequencer        u_sequencer/*
    readout          u_readout/*
    timing           u_timing/*
    result_control_a u_fft_a/u_result_control/*
    result_control_b u_fft_b/u_result_control/*
}

# Collect the lower left corner of each unit's cells
foreach {name pattern} $regions {
    set xs($name) {}
    set ys($name) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    set path [join [lsearch -all -inline -not -glob [split [string map {. / \\ {}} [$inst getName]] /] g_*] /]
    foreach {name pattern} $regions {
        if {[string match $pattern $path]} {
            lappend xs($name) [expr {[[$inst getBBox] xMin] / $units}]
            lappend ys($name) [expr {[[$inst getBBox] yMin] / $units}]
        }
    }
}

# Print each region as its cells' 5th to 95th percentile
foreach {name pattern} $regions {
    set count [llength $xs($name)]
    if {!$count} {
        error "regions: no cell matches $pattern"
    }
    set xs($name) [lsort -real $xs($name)]
    set ys($name) [lsort -real $ys($name)]
    set low [expr {int(0.05 * ($count - 1))}]
    set high [expr {int(0.95 * ($count - 1))}]
    puts [format "    %-16s {%.0f %.0f %.0f %.0f}" $name [lindex $xs($name) $low] [lindex $ys($name) $low] \
        [lindex $xs($name) $high] [lindex $ys($name) $high]]
}
