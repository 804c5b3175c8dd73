# ==========================================================================
# report_timing.tcl  Timing summary of a saved stage
# ==========================================================================
source [file join [file dirname [info script]] libraries.tcl]

# Design
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(EXTRACTED)]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {[info exists ::env(PROPAGATED)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Summary
puts "instances [llength [[ord::get_db_block] getInsts]]"
foreach clock {core_clk axi_clk ts_clk syn_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts "clock $clock worst setup slack $slack"
}
report_wns
report_tns
report_worst_slack -min

# Worst paths
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
