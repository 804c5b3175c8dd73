# ==========================================================================
# libraries.tcl  SS and FF libraries of pte for reports
# ==========================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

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
