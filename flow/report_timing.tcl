# ==========================================================================
# report_timing.tcl  Timing summary of a saved stage
# ==========================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

# Corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach lib [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${tag}_nldm_2*.lib.gz] {
            if {![string match *250407* $lib]} { read_liberty -corner $corner $lib }
        }
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeram_256x64} {
        read_liberty -corner $corner $libs/$macro.lib
    }
}

# Design
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(PROPAGATED)]} {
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
