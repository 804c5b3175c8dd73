# ==========================================================================
# handoff.tcl  Hand-off views of pte at one corner
# ==========================================================================
# One corner a session, so that every view carries its own corner's clock
# to output. The SS session also writes the abstract and the netlist.

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

read_kit_liberty $corner

# Design
read_db $::env(HANDOFF_DB)

# Constraints
# The model is written from the functional hand-off constraints of this
# corner without their driving cells. write_timing_model would count a
# port's driving cell into every arc of the port, and the top adds its
# own driver again.
set handle [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $handle] \n] {set_driving_cell *}]
close $handle
set undriven $::env(HANDOFF_WORK)/func_${corner}.undriven.sdc
set handle [open $undriven w]
puts $handle [join $lines \n]
close $handle
read_sdc $undriven

# The parasitics come after the constraints, since port loads set by an
# SDC are timed only once the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)

# Views
write_timing_model -library_name pte_$corner $out/pte_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $out/pte.lef

    # The abstract covers all of M7 with one obstruction, which would close
    # the chip's reserved tracks over the block. M7 is written again as
    # strips between them, each track left open by a pitch less half a
    # wire on either side, so that a wire on it keeps its spacing.
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set grid [$block findTrackGrid $m7]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set tracks_x [$grid getGridX]
    set pitch [expr {[lindex $tracks_x 1] - [lindex $tracks_x 0]}]
    set open [expr {$pitch - [$m7 getWidth] / 2}]
    set die [$block getDieArea]
    set edges [list [$die xMin]]
    for {set index 0} {$index < [llength $tracks_x]} {incr index 3} {
        set x [lindex $tracks_x $index]
        lappend edges [expr {$x - $open}] [expr {$x + $open}]
    }
    lappend edges [$die xMax]
    set strips {}
    foreach {left right} $edges {
        if {$right - $left <= 0} continue
        lappend strips [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {$left / $dbu}] [expr {[$die yMin] / $dbu}] \
            [expr {$right / $dbu}] [expr {[$die yMax] / $dbu}]]
    }
    set handle [open $out/pte.lef]
    set text [read $handle]
    close $handle
    set obs [string first "\n  OBS" $text]
    set count [regsub {(\n\s*LAYER M7 ;\n)(\s*RECT [^\n]*;\n)+} [string range $text $obs end] "\\1[join $strips \n]\n" tail]
    if {$obs < 0 || $count != 1} { error "handoff: the abstract has no M7 obstruction to open" }
    set text [string range $text 0 [expr {$obs - 1}]]$tail
    set handle [open $out/pte.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff: M7 obstruction written as [llength $strips] strips around [expr {([llength $edges] - 2) / 2}] reserved tracks"

    # The netlist leaves out the cells that have no timing view: taps,
    # fillers and decaps.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/pte.v
}
