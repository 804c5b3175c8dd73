# ==========================================================================
# global_place.tcl  Spare cells and scan chains after global placement
# ==========================================================================

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
