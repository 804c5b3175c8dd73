# ==========================================================================
# libraries.tcl  Liberty of pte's timing corners for reports
# ==========================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

# Corner names and their Liberty corners. A script that times TT too sets
# its own list before it sources this file.
if {![info exists library_corners]} { set library_corners {slow SS fast FF} }

define_corners {*}[dict keys $library_corners]
foreach {corner tag} $library_corners {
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
