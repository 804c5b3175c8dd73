# ==========================================================================
# pdn.tcl  Power grid of pte, M1 rails to M9 mesh
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# M7 via columns
# --------------------------------------------------------------------------
# M7 tracks 0, 3, 6 and so on belong to the chip. VDD takes track 1 and
# VSS track 2 of every fourth group of three, as single wires of minimum
# width centred on the tracks, so that a wider strap's spacing never
# reaches a reserved track. The generator centres a strap on its offset,
# which counts from the core's west edge.
set m7_grid     [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
set m7_first    [expr {double([lindex [$m7_grid getGridX] 0]) / $dbu}]
set m7_pitch    [expr {double([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / $dbu}]
set m7_width    0.032
set group       [expr {3 * $m7_pitch}]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set track_one   [expr {$m7_first + $m7_pitch}]
set m7_offset   [expr {$track_one + ceil(($core_left - $track_one) / $group) * $group - $core_left}]
set m7_strap_pitch [expr {4 * $group}]

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
    -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Cut pitches keep the V6, V7 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------
# The SRAM supplies are M4 bars across each macro, reached by the core
# grid's M5 straps that pass over it. A register file is 6.08 um wide, so
# only one strap of each rail would cross it. It gets M5 straps of its own
# five times as dense, tied to M6.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
