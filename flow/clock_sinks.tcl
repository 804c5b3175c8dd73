# ==========================================================================
# clock_sinks.tcl  Clock sinks below a net and their arrivals
# ==========================================================================

# Clock pins of registers and macros below a net, through buffers,
# inverters and clock gates, as {kind pin_name} pairs.
proc sinks_below {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                lappend found [list macro [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[regexp {^(SDF|DFF)} $name]} {
                lappend found [list register [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Rising arrival at a pin, early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    return [list $early $late]
}

# Mean of early and late, over the register clock pins below a net
proc mean_register_arrival {root corner} {
    set sum 0.0
    set count 0
    foreach sink [sinks_below $root] {
        lassign $sink kind name
        if {$kind ne "register"} continue
        set times [clock_arrival [get_pins $name] $corner]
        if {$times eq {}} continue
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Latest late arrival over the register clock pins below a net
proc latest_register_arrival {root corner} {
    set latest -inf
    foreach sink [sinks_below $root] {
        lassign $sink kind name
        if {$kind ne "register"} continue
        set times [clock_arrival [get_pins $name] $corner]
        if {$times ne {}} { set latest [expr {max($latest, [lindex $times 1])}] }
    }
    return $latest
}
