# ==========================================================================
# handoff.tcl  Hand-off views of pte at one corner
# ==========================================================================
# One corner a session, so that every view carries its own corner's clock
# to output. The SS session also writes the abstract, the parasitics and
# the netlist.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_DIR)

# Libraries, cells first
foreach vt {L R SL} {
    foreach lib [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${corner}_nldm_2*.lib.gz] {
        if {![string match *250407* $lib]} { read_liberty $lib }
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeram_256x64} {
    read_liberty $libs/$macro.lib
}

# Design
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Views
write_timing_model -library_name pte_$corner $out/pte_$corner.lib
if {$corner eq "SS"} {
    write_spef $out/pte.spef
    write_abstract_lef $out/pte.lef
    write_verilog $out/pte.v
}
