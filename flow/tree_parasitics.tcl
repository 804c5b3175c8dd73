# ==========================================================================
# tree_parasitics.tcl  Tree stage netlist and estimated parasitics
# ==========================================================================
# The wires are estimated with the tree stage's settings and written as
# SPEF for a power estimate before routing. The router prices clock trunks
# by the layers they will take, whatever set_wire_rc -clock says.
source [file join [file dirname [info script]] kit.tcl]

read_kit_liberty SS
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(STAGE_OUT)/pte.spef
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_OUT)/pte.v
if {![file exists $::env(STAGE_OUT)/pte.spef]} { error "tree_parasitics: no SPEF written" }
