# ==========================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode at one corner
# ==========================================================================
# The port budgets of constraints/ count from the clock arrival at a
# reference register, which only a session with the routed block can find.
# This session finds it on the signed-off database and writes the mode's
# constraints with that arrival added into every port delay, so that the
# file needs no procedures of its own and no pin inside the block.

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

read_kit_liberty $corner

# Design and constraints
# The parasitics are read again after the constraints, because port loads
# set after a first read are not timed until then.
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set written $::env(HANDOFF_WORK)/${mode}_${corner}.written.sdc
write_sdc -digits 6 $written

# --------------------------------------------------------------------------
# Reference arrivals
# --------------------------------------------------------------------------
# A delay with -reference_pin counts from the clock's arrival at that pin:
# the late arrival for -max and the early one for -min, on inputs and
# outputs alike.
proc reference_arrival {pin clock} {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} { error "handoff_sdc: reference pin $pin not found" }
    with_output_to_variable text [list report_arrival -digits 6 $found]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising $clock arrival at $pin"
    }
    return [list $early $late]
}

set handle [open $written]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle

set references {}
set body {}
set resolved 0
foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> command delay options pin rest]} {
        lappend body $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
        error "handoff_sdc: no clock in: $line"
    }
    if {![dict exists $references $clock $pin]} {
        dict set references $clock $pin [reference_arrival $pin $clock]
    }
    lassign [dict get $references $clock $pin] early late
    set sides [regexp -all -inline -- {-(?:max|min)(?=\s|$)} $options]
    if {[llength $sides] == 0} {
        set sides {-max -min}
        set options "$options -max"
    }
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set options [regsub -- {-(max|min)(\s|$)} $options "$side\\2"]
        lappend body [format "%s %.3f %s %s" $command $value $options $rest]
    }
    incr resolved
}
if {$resolved == 0} { error "handoff_sdc: no port delay with a reference pin in $::env(HANDOFF_SDC)" }

# --------------------------------------------------------------------------
# Hand-off file
# --------------------------------------------------------------------------
set name [file tail $::env(HANDOFF_OUT)]
set handle [open $::env(HANDOFF_OUT) w]
puts $handle "# [string repeat = 74]"
puts $handle "# $name  Hand-off constraints of pte, $mode mode, $corner corner"
puts $handle "# [string repeat = 74]"
set source [file join [file tail [file dirname $::env(HANDOFF_SDC)]] [file tail $::env(HANDOFF_SDC)]]
puts $handle "# Written from $source on the signed-off database, with the"
puts $handle "# sign-off parasitics. Times in ps, capacitances in fF."
puts $handle "#"
puts $handle "# Port budgets count from the clock arrival at the reference register"
puts $handle "# below, the one nearest its clock's mean arrival at this corner. Each"
puts $handle "# port delay holds that arrival: the late one for -max, the early one"
puts $handle "# for -min, added to an input delay and taken off an output delay."
puts $handle "#"
puts $handle [format "# %-8s  %-56s  %9s  %9s" clock "reference clock pin" early late]
dict for {clock pins} $references {
    dict for {pin times} $pins {
        puts $handle [format "# %-8s  %-56s  %9.3f  %9.3f" $clock $pin {*}$times]
    }
}
puts $handle ""
puts $handle [join $body \n]
close $handle
puts "handoff_sdc: $resolved port delays resolved against [dict size $references] clocks in $::env(HANDOFF_OUT)"
