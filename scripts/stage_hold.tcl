# ==========================================================================
# stage_hold.tcl  Worst hold slack of every endpoint, one view
# ==========================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
set started [clock seconds]

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "stage_hold: $name is not set" }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} { error "stage_hold: no file $path" }
    return $path
}

set out        [require STAGE_OUT]
set mode       [require STAGE_MODE]
set sdc        [require_file [require STAGE_SDC]]
set parasitics [require STAGE_PARASITICS]
set liberty    [require STAGE_LIBERTY]
set library_corners [require STAGE_CORNERS]
if {[llength $library_corners] % 2 || ![llength $library_corners]} {
    error "stage_hold: STAGE_CORNERS takes pairs of corner and library corner, not '$library_corners'"
}
if {$liberty ni {flow signoff}} { error "stage_hold: STAGE_LIBERTY is flow or signoff, not '$liberty'" }
if {$parasitics ni {placement global_routing}} { require_file $parasitics }
file mkdir [file dirname $out]

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
# Sign-off reads the clock gates without the condition on their CLK to
# GCLK arc, so a copy of each sequential view without it stands in for
# the kit's in a sign-off view.
proc open_gate_view {path} {
    global out
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        error "stage_hold: no clock gate condition in $path"
    }
    set copy $out.[file tail $path]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

set sequential_view [expr {$liberty eq "signoff" ? "open_gate_view" : ""}]
define_corners {*}[dict keys $library_corners]
foreach {corner tag} $library_corners { read_kit_liberty $tag $corner $sequential_view }

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} {
    set design [require_file $::env(STAGE_DB)]
    read_db $design
} elseif {[info exists ::env(STAGE_DEF)] && $::env(STAGE_DEF) ne ""} {
    set design [require_file $::env(STAGE_DEF)]
    read_kit_lef
    read_def $design
} else {
    error "stage_hold: neither STAGE_DB nor STAGE_DEF is set"
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------
# Port budgets pick their reference registers from the clock arrivals,
# so the wires come before the constraints. The tree stage estimates
# clock wires on M5, as flow/cts.tcl sets them.
switch -- $parasitics {
    placement {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        source $platform/setRC.tcl
        estimate_parasitics -global_routing
    }
    default {
        foreach corner [dict keys $library_corners] { read_spef -corner $corner $parasitics }
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "stage_hold: design, constraints and parasitics read in [expr {[clock seconds] - $started}] s"

require_parasitics stage_hold $parasitics

# --------------------------------------------------------------------------
# Cells of the database
# --------------------------------------------------------------------------
set handle [open $out.cells w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle

# --------------------------------------------------------------------------
# Worst hold path of each endpoint
# --------------------------------------------------------------------------
# One row for each endpoint and corner: slack in ps, the startpoint, and
# the pins of the data path from the launching register on with their
# arrivals in ps.
# The table is written under another name and renamed once complete, so
# that a session that stops halfway leaves no table behind.
set handle [open $out.tsv.part w]
puts $handle "# design $design"
puts $handle "# mode $mode"
puts $handle "# sdc $sdc"
puts $handle "# parasitics $parasitics"
puts $handle "# liberty $liberty"
puts $handle "# corners $library_corners"
set total 0
foreach {corner tag} $library_corners {
    set worst {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
        set pins {}
        set arrivals {}
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
            lappend arrivals [format %.3f [get_property $point arrival]]
        }
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]] $pins $arrivals]
    }
    if {![dict size $worst]} { error "stage_hold: no hold path at $corner" }
    dict for {endpoint entry} $worst {
        lassign $entry slack startpoint pins arrivals
        puts $handle [join [list $corner $tag $endpoint [format %.3f $slack] $startpoint [join $pins " "] [join $arrivals " "]] \t]
    }
    puts "stage_hold: $corner ($tag) [dict size $worst] endpoints, [expr {[clock seconds] - $started}] s"
    incr total [dict size $worst]
}
close $handle
file rename -force $out.tsv.part $out.tsv
puts "stage_hold: $total rows in $out.tsv, [expr {[clock seconds] - $started}] s"
