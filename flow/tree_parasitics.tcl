# ==========================================================================
# tree_parasitics.tcl  Tree stage netlist and estimated parasitics
# ==========================================================================
# The wires are estimated as the tree stage estimates them, with clock
# wires on M5, and written as SPEF for a power estimate before routing.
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
