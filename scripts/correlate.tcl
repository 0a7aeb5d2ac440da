# Flow against sign-off timing, one setting at a time

source [file dirname [file normalize [info script]]]/../flow/settings.tcl
source [file dirname [file normalize [info script]]]/../flow/parasitics.tcl
set corner $::env(CORR_CORNER)
set out $::env(CORR_OUT)
file mkdir [file dirname $out]

# Read one corner's libraries, the kit's or sign-off's
set libs [expr {$::env(CORR_LIB) eq "kit" ? $corner_libs($corner) : $report_libs($corner)}]
foreach lib $libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CORR_DEF)

# Extract with the flow's cut resistance or the technology LEF's, or read a given extraction, at nominal or scaled
# capacitance
if {[info exists ::env(CORR_SPEF)]} {
    set spef $::env(CORR_SPEF)
} else {
    source $wire_rc_file
    if {$::env(CORR_CUTS) eq "lef"} {
        dict for {layer ohms} $cut_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    extract_parasitics -ext_model_file $extraction_rules
    set spef $out.spef
    write_spef $spef
}
if {$::env(CORR_SCALE) eq "scaled"} {
    read_spef [corner_spef $spef $corner [file dirname $out]]
} else {
    read_spef $spef
}

# Read the mode's constraints after the parasitics, as sign-off does, since the port budgets count from the register
# at the clock's mean arrival, which the extracted wires decide
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# Write the worst slack and each listed endpoint's slack
set table [open $out.tsv w]
puts $table "worst\tmax\t[worst_slack -max]"
puts $table "worst\tmin\t[worst_slack -min]"
set input [open $::env(CORR_ENDPOINTS)]
foreach line [split [read $input] \n] {
    lassign [split $line \t] delay name
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts $table "missing\t$delay\t$name"
        continue
    }
    puts $table "slack\t$delay\t[get_property $pin slack_$delay]\t$name"
}
close $input
close $table
puts "correlate: wrote $out.tsv"
