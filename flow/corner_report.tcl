# ==========================================================================
# corner_report.tcl  Worst slew, load and slack of one mode
# ==========================================================================

set library_corners {SS SS TT TT FF FF}
source [file join [file dirname [info script]] libraries.tcl]
set corners [dict keys $library_corners]
set mode    [regsub {^pte_} [file rootname [file tail $::env(REPORT_SDC)]] {}]

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------
read_db $::env(REPORT_DB)

# REPORT_PARASITICS names a SPEF file, which every corner reads as at
# sign-off, or global_routing for the router's own estimate.
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics ne "global_routing"} {
    foreach corner $corners { read_spef -corner $corner $parasitics }
}

# The port budgets pick their reference registers from the clock arrivals,
# so the constraints are read after the wires, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "global_routing"} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
}

require_parasitics corner_report $parasitics

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
# First row of a limit report: pin, limit, value and slack.
proc worst_limit {kind corner} {
    with_output_to_variable text { report_check_types -$kind -corner $corner -digits 4 }
    if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $text -> pin limit value slack]} {
        error "corner_report: no $kind row at $corner in: $text"
    }
    return [list $pin $limit $value]
}

proc worst_path {delay corner} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq {}} { error "corner_report: no $delay path at $corner" }
    return $worst
}

set format "%-6s %-6s %8s %8s  %-34s %7s %7s  %-20s %8s  %-s"
set table [list [format $format Mode Corner Slew Limit "Slew pin" Load Limit "Load pin" Hold "Hold endpoint"]]
foreach corner $corners {
    lassign [worst_limit max_slew $corner] slew_pin slew_limit slew
    lassign [worst_limit max_capacitance $corner] load_pin load_limit load
    lassign [worst_path min $corner] hold hold_end
    lassign [worst_path max $corner] setup setup_end
    lappend table [format $format $mode $corner [format %.1f $slew] [format %.1f $slew_limit] $slew_pin \
        [format %.2f $load] [format %.2f $load_limit] $load_pin [format %+.1f $hold] $hold_end]
    lappend setups [format "%-6s %-6s setup %+.1f at %s" $mode $corner $setup $setup_end]
}

set lines [concat [list "parasitics $parasitics" "database $::env(REPORT_DB)" "times ps, loads fF" ""] \
    $table [list ""] $setups]
puts [join $lines \n]
if {[info exists ::env(REPORT_OUT)]} {
    set out [open $::env(REPORT_OUT) w]
    puts $out [join $lines \n]
    close $out
}
