# Macro placement

source [file dirname [info script]]/session.tcl
open_stage floorplan

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_top [expr {[$core yMax] / $units}]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / $::units}] [expr {[$master getHeight] / $::units}]
}

# Collect each planned macro with its place and orientation
set plan {}

# Lay the feedback rows from the west, R0 along the north edge and MX along the south
foreach {row orientation start_x} [list $north_row R0 $north_row_start_x $south_row MX $south_row_start_x] {
    set x [expr {$core_left + $start_x}]
    foreach {path master} $row {
        set inst [find_macro $path $master]
        lassign [macro_size $inst] width height
        set y [expr {$orientation eq "R0" ? $core_top - $height : $core_bottom}]
        lappend plan [list $inst $x $y $orientation]
        set x [expr {$x + $width + $row_gap}]
    }
    set row_end [expr {$x - $row_gap}]
    if {$row_end > $core_right} {
        error [format "flow: the %s row ends at x %.1f um, past the core's east edge at %.1f um" \
            $orientation $row_end $core_right]
    }
}

# Put the delay line above the window logic and both coefficient macros below it
set window_x [expr {$core_left + $window_centre * ($core_right - $core_left)}]
set inst [find_macro {*}$window_delay]
lassign [macro_size $inst] width height
lappend plan [list $inst [expr {$window_x - $width / 2.0}] [expr {$core_middle_y + $window_channel / 2.0}] R0]

set coefficient_widths 0.0
foreach {path master} $window_coefficients {
    lassign [macro_size [find_macro $path $master]] width height
    set coefficient_widths [expr {$coefficient_widths + $width}]
}
set x [expr {$window_x - ($coefficient_widths + $coefficient_gap) / 2.0}]
foreach {path master} $window_coefficients {
    set inst [find_macro $path $master]
    lassign [macro_size $inst] width height
    lappend plan [list $inst $x [expr {$core_middle_y - $window_channel / 2.0 - $height}] MX]
    set x [expr {$x + $width + $coefficient_gap}]
}

# Face the result buffers across the readout channel, clear of the east edge logic
set orientations {R0 MX}
foreach {path master} $result_buffers {
    set orientations [lassign $orientations orientation]
    set inst [find_macro $path $master]
    lassign [macro_size $inst] width height
    set x [expr {$core_right - $result_east_logic - $width}]
    set y [expr {$orientation eq "R0" ? $core_middle_y + $readout_channel / 2.0 : $core_middle_y - $readout_channel / 2.0 - $height}]
    lappend plan [list $inst $x $y $orientation]
}

# Place each macro on the site grid of the core
lassign [site_size] site_width site_height
foreach entry $plan {
    lassign $entry inst x y orientation
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $site_height) * $site_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "flow: %-28s %s at %8.2f %8.2f" [$inst getName] $orientation \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
}

# Stop on a macro that the plan leaves out
set placed [lmap entry $plan { [lindex $entry 0] getName }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "flow: macro [$inst getName] has no place in the floorplan"
    }
}

# Stop on a macro outside the core or inside another's halo
set halo [expr {round($macro_halo * $units)}]
foreach entry $plan {
    set box [[lindex $entry 0] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "flow: macro [[lindex $entry 0] getName] lies outside the core"
    }
}
for {set i 0} {$i < [llength $plan]} {incr i} {
    set first [lindex $plan $i 0]
    set a [$first getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $plan]} {incr j} {
        set second [lindex $plan $j 0]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($gap_x, $gap_y) < $halo} {
            error [format "flow: macros %s and %s are %.1f um apart, inside the %.0f um halo" \
                [$first getName] [$second getName] [expr {max($gap_x, $gap_y) / $units}] $macro_halo]
        }
    }
}

# Keep standard cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage_area macros
save_stage macros
