# ==========================================================================
# reserved_tracks.tcl  Obstructions over the chip's reserved M7 tracks
# ==========================================================================
# Every third M7 track, counted from the die's west edge (tracks 0, 3, 6
# and so on), carries the chip's time-of-day and pulse-per-second wiring.
# An obstruction of one wire width over each keeps the router off them.
#
# The obstructions are made once the power grid is built. The grid
# generator drops any strap that comes within minimum spacing of an
# obstruction, touching included, so straps centred on tracks 1 and 2
# would all be lost if these were made first.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[[ord::get_db] getTech] findLayer M7]

set track_grid  [$block findTrackGrid $m7]
set first_track [lindex [$track_grid getGridX] 0]
set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $first_track}]
set half_width  [expr {[$m7 getWidth] / 2}]
set die_box     [$block getDieArea]

set reserved 0
for {set x $first_track} {$x <= [$die_box xMax]} {incr x [expr {3 * $track_pitch}]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die_box yMin] [expr {$x + $half_width}] [$die_box yMax]
    incr reserved
}
puts [format "reserved_tracks: %d M7 tracks reserved, pitch %.3f um from %.3f um" \
    $reserved [expr {3.0 * $track_pitch / $dbu}] [expr {double($first_track) / $dbu}]]
