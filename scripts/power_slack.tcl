# Setup slack by unit

# Read the sign-off run's layout and slow-corner views
foreach lib $::env(POWER_SLACK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_SLACK_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_SLACK_DEF)

# Apply the constraints as the sign-off's timer held them
# write_sdc gave capacitance in fF there, so the same units must be in force when they are read back.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(POWER_SLACK_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the slow-corner parasitics
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SLACK_SPEF)] 1]
read_spef $::env(POWER_SLACK_SPEF)
sta::set_path_divider /

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc path_line {kind label path} {
    join [list $kind $label [$path check_role] [ns [$path slack]] [get_full_name [$path pin]] \
        [get_full_name [get_property $path startpoint]]] \t
}

set out [open $::env(POWER_SLACK_OUT) w]

# List each endpoint's worst path, as the sign-off does
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 10000000] {
    puts $out [path_line end - $path]
    incr count
}
puts "power_slack: $count endpoints timed"

# Find each unit's worst setup path that starts and ends in the unit
foreach unit $::env(POWER_SLACK_UNITS) {
    set cells [get_cells -quiet $unit.*]
    set worst ""
    if {[llength $cells]} {
        set paths [find_timing_paths -path_delay max -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            if {[$path check_role] ne "setup"} continue
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
    }
    if {$worst eq ""} {
        puts $out [join [list internal $unit none] \t]
    } else {
        puts $out [path_line internal $unit $worst]
    }
    puts "power_slack: $unit internal paths done"
}

puts $out done
close $out
