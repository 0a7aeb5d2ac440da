# Layout picture

source [file dirname [info script]]/../flow/settings.tcl

puts "picture: reading $::env(FLOW_DEF)"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Hide the supply nets and names, so that macros and cells show, and on a routed layout the fill cells too
set options {}
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
if {[info exists ::env(FLOW_ROUTED)]} {
    lappend hidden {Instances/Physical/Fill cell}
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set picture [file normalize $::env(FLOW_PICTURE)]
save_image -width 1200 {*}$options $picture
if {![file exists $picture]} {
    error "picture: no image written"
}
puts "picture: wrote $picture"
