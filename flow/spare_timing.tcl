# ==========================================================================
# spare_timing.tcl  Slack of a metal-only ECO's paths at one corner
# ==========================================================================
# Setup and hold of the worst path through each output of a used spare
# cell and through each net that the ECO rerouted, in one mode at one
# corner, with the ECO's own extraction. Without TIMING_SPEF the session
# extracts the layout first and writes the SPEF there.

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(TIMING_CORNER)
set mode   [regsub {^pte_} [file rootname [file tail $::env(TIMING_SDC)]] {}]

read_kit_liberty $corner
read_db $::env(TIMING_DB)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
if {[file exists $::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    # Via resistances in ohms, as the ECO stages set them: set_layer_rc
    # stores kilohms as ohms only after Liberty.
    set rc_file [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $rc_file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $rc_file
    if {!$cuts} { error "spare_timing: no via resistance in $platform/setRC.tcl" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(TIMING_SPEF)
    read_spef $::env(TIMING_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
require_parasitics spare_timing $::env(TIMING_SPEF)

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------
proc worst {delay through} {
    set paths [find_timing_paths -path_delay $delay -through $through -group_path_count 1]
    if {![llength $paths]} { return [list - -] }
    set path [lindex $paths 0]
    return [list [format %+.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set points {}
set cells [open $::env(TIMING_CELLS)]
foreach name [split [read $cells] \n] {
    if {$name eq ""} continue
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[llength [get_nets -of_objects $pin]]} { lappend points pin [get_full_name $pin] $pin }
    }
}
close $cells
set nets [open $::env(TIMING_NETS)]
foreach name [split [read $nets] \n] {
    if {$name eq "" || [string match spare_*_low $name] || [string match spare_*_high $name]} continue
    lappend points net $name [get_nets $name]
}
close $nets
if {![llength $points]} { error "spare_timing: nothing to time" }

set format "%-6s %-6s %-4s %-34s %8s %8s  %s"
set out [open $::env(TIMING_OUT) w]
puts $out [format $format Mode Corner Kind Through Setup Hold "Setup endpoint"]
set misses 0
foreach {kind name object} $points {
    lassign [worst max $object] setup endpoint
    lassign [worst min $object] hold -
    set line [format $format $mode $corner $kind $name $setup $hold $endpoint]
    puts $out $line
    puts "spare_timing: $line"
    foreach slack [list $setup $hold] {
        if {$slack ne "-" && $slack < 0} { incr misses }
    }
}
close $out

# The extraction has one process corner, as sign-off's, so SS and FF read
# the same parasitics.
if {$misses} { error "spare_timing: $misses negative slacks in $mode at $corner" }
