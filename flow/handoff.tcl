# ==========================================================================
# handoff.tcl  Abstract and netlist of pte for the hand-off
# ==========================================================================
source [file join [file dirname [info script]] kit.tcl]
set out $::env(HANDOFF_DIR)

read_kit_liberty SS

# Design
read_db $::env(HANDOFF_DB)

# Abstract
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
