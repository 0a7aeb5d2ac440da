# Corner parasitics

# Write a copy of an extraction with its capacitance scaled for one corner, where the level's settings scale it, and
# return the file to read for that corner
proc corner_spef {spef corner folder} {
    if {![dict exists $::corner_cap_scale $corner]} {
        return $spef
    }
    set scale [dict get $::corner_cap_scale $corner]
    set input [open $spef]
    set text [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 (\w+)$} $text "*C_UNIT $scale \\1" text]} {
        error "flow: no *C_UNIT 1 line in $spef"
    }
    file mkdir $folder
    set file $folder/[file rootname [file tail $spef]]_$corner.spef
    set output [open $file w]
    puts -nonewline $output $text
    close $output
    puts "flow: read $spef at $corner with capacitance scaled by $scale"
    return $file
}
