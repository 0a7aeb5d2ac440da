# Clock tree report

source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set insertion_limit 3.0
set skew_limit 0.6
set fanout_limit 32
set failed 0

proc fail {text} {
    incr ::failed
    puts "clock report: FAIL  $text"
}

# Read one corner, the layout and its parasitics
if {![info exists corner_libs($corner)]} {
    error "clock report: no corner $corner"
}
puts "clock report: $corner corner, reading $::env(CLOCK_DB)"
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
    puts "clock report: reading $spef"
    read_spef $spef
} else {
    fail "no extracted parasitics ('$spef'), wires estimated from placement"
    estimate_parasitics -placement
}

# Walk each clock net from its port through buffers, inverters and clock gates
set block [ord::get_db_block]
set gate_master [lindex $clock_gates 0]
foreach clock {clk aclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $clock drives no net"
        continue
    }
    set pending [list [$bterm getNet]]
    set buffers 0
    set widest 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                incr buffers
            } elseif {$master ne $gate_master || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts [format "clock report: %s has %d tree buffers, at most %d loads on one net" $clock $buffers $widest]
    if {$buffers == 0 || $widest > $fanout_limit} {
        fail "no clock tree is built for $clock"
    }
}

# Collect the arrival at every register and SRAM clock pin
set registers {}
set srams {}
foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[get_property [get_property $inst liberty_cell] name] eq $gate_master} continue
        dict set registers [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    foreach name $sram_clock_pins {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {![llength $pin] || ![llength [get_property $pin clocks]]} continue
        dict set srams [get_full_name $pin] [get_property $pin arrival_max_rise]
        incr found
    }
    if {!$found} {
        fail "SRAM [$inst getName] has no clocked clock pin"
    }
}
if {![dict size $registers] || ![dict size $srams]} {
    fail "found [dict size $registers] register and [dict size $srams] SRAM clock pins"
    puts "clock report: 0 passed, $failed failed"
    exit 1
}

# Write every arrival for a comparison between layouts
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
    set file [open $::env(CLOCK_ARRIVALS) w]
    puts $file "# Clock arrivals at the $corner corner of $::env(CLOCK_DB), written by scripts/clock_report.tcl"
    dict for {pin time} [dict merge $registers $srams] {
        puts $file [format "%s %.4f" $pin $time]
    }
    close $file
    puts "clock report: wrote [dict size [dict merge $registers $srams]] arrivals to $::env(CLOCK_ARRIVALS)"
}

# Judge insertion delay and skew over both clocks together
set times [concat [dict values $registers] [dict values $srams]]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set skew [expr {$latest - $earliest}]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
puts [format "clock report: %d register and %d SRAM clock pins, arrivals %.3f to %.3f ns, register mean %.3f ns" \
    [dict size $registers] [dict size $srams] $earliest $latest $register_mean]

set passed 0
foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
    if {$value <= $limit} {
        incr passed
        puts [format "clock report: pass  %s %.3f ns at the %s corner, limit %.1f ns" $name $value $corner $limit]
    } else {
        fail [format "%s %.3f ns at the %s corner, limit %.1f ns" $name $value $corner $limit]
    }
}

# List the lead of each SRAM clock pin over the mean register arrival
dict for {pin time} $srams {
    puts [format "clock report: %-44s arrival %.3f ns, lead %.3f ns" $pin $time [expr {$register_mean - $time}]]
}

puts "clock report: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
