# ==========================================================================
# libraries.tcl  Liberty of pte's timing corners for reports
# ==========================================================================
source [file join [file dirname [info script]] kit.tcl]

# Corner names and their Liberty corners. A script that times TT too sets
# its own list before it sources this file.
if {![info exists library_corners]} { set library_corners {slow SS fast FF} }

define_corners {*}[dict keys $library_corners]
foreach {corner tag} $library_corners { read_kit_liberty $tag $corner }
