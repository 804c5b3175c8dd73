# ==========================================================================
# eco.tcl  Scan-port buffers, slew and shift hold after routing
# ==========================================================================
# The routed database is repaired in place of a new route: scan inputs get
# the port buffers that their late stitching left out, nets over the slew
# limit are repaired, and hold is repaired with the shift constraints,
# which the flow's own repair does not read. Only the nets whose pins were
# added, resized or moved lose their wires and are routed again.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_START_DB)
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Shift constraints and routed parasitics
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

puts "eco: before"
report_worst_slack -min
report_check_types -max_slew -violators

# --------------------------------------------------------------------------
# Snapshot
# --------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Scan input buffers
# --------------------------------------------------------------------------
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
}

# --------------------------------------------------------------------------
# Slew and hold
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5

detailed_placement
check_placement

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: after"
report_worst_slack -min
report_check_types -max_slew -violators
write_db $::env(ECO_END_DB)
