# ==========================================================================
# kit.tcl  ASAP7 technology, cell and macro views of pte
# ==========================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

proc kit_macros {} { return {fakeram7_128x64 fakeregfile_32x46 fakeram_256x64} }

# LEF views, for a session that reads a DEF
proc read_kit_lef {} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro [kit_macros] { read_lef $lef/$macro.lef }
}

# Liberty of one process corner (SS, TT or FF), cells first because the
# first Liberty sets the units. The views can go to a named timer corner,
# and a command can name a file to read in place of each sequential
# library.
proc read_kit_liberty {tag {corner {}} {sequential_view {}}} {
    set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {L R SL} {
        foreach lib [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${tag}_nldm_2*.lib.gz] {
            if {![string match *250407* $lib]} { read_liberty {*}$options $lib }
        }
        set sequential $libs/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        if {$sequential_view ne ""} { set sequential [{*}$sequential_view $sequential] }
        read_liberty {*}$options $sequential
    }
    foreach macro [kit_macros] { read_liberty {*}$options $libs/$macro.lib }
}

# Parasitics that match few nets leave them without wires, and every
# figure of the session would then read too well. More than 2% of the
# drivers without parasitics ends the session.
proc require_parasitics {session source} {
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        error "$session: no annotation count in: $annotation"
    }
    set nets [llength [[ord::get_db_block] getNets]]
    if {$bare > 0.02 * $nets} {
        error "$session: $bare of $nets drivers have no parasitics from $source"
    }
}
