# Floorplan

source [file dirname [info script]]/session.tcl

# Read the netlist
read_corner_libraries
read_physical_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

# Snap the core to whole sites and rows inside the die
lassign [site_size] site_width site_height
set core_left [expr {ceil($core_margin / $track_pitch_x) * $track_pitch_x}]
set core_bottom [expr {ceil($core_margin / $site_height) * $site_height}]
set core_columns [expr {floor(($die_width - 2 * $core_left) / $track_pitch_x)}]
set core_rows [expr {floor(($die_height - 2 * $core_bottom) / $site_height)}]
set core_right [expr {$core_left + $core_columns * $track_pitch_x}]
set core_top [expr {$core_bottom + $core_rows * $site_height}]
puts [format "flow: die %.1f x %.1f um, core %.2f x %.2f um in %d rows" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {int($core_rows)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Lay the tracks on the cells' grid, from Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach {layer values} $top_tracks {
    lassign $values x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

read_constraints

report_stage_area floorplan
save_stage floorplan
