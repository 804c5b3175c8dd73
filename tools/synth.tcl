# ==========================================================================
# synth.tcl  gatesyn synthesis of pte at the SS corner
# ==========================================================================
# Run by tools.mk as: gatesyn tools/synth.tcl. Inputs come from the
# environment: SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES, SYNTH_DEFINES,
# SYNTH_SDC, SYNTH_OUT and SYNTH_THREADS.

set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set platform  $env(FLOW_HOME)/platforms/asap7
set libs      $platform/lib/NLDM

file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# All three flavours. The macros come last because the first library sets
# the units (ps, fF) and theirs are in ns and pF.
foreach vt {L R SL} {
    read_liberty $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeram_256x64} {
    read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# Fractional drive strengths crowd the pins, as in the platform's own list.
# Flip-flops without a scan twin that keeps QN are barred, because the
# layout swaps every flop for its scan flop; the scan flops themselves
# come in at that swap. Flip-flops are LVT only. Cells that the RTL
# instantiates, such as its clock gates, stay as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
set read_options [list -top $top]
foreach dir $env(SYNTH_INCLUDES) { lappend read_options -include $dir }
foreach define $env(SYNTH_DEFINES) { lappend read_options -define $define }
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

# Registers keep their names and their stored polarity, so that the
# equivalence check and the sign-off register check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates replace the enable muxes of register banks. The x3 gate
# drives about 13 registers where the x1 drove 6, so the running regions'
# trees reach half as many gates and need no buffer behind most of them.
set_clock_gating -cells ICGx3_ASAP7_75t_L -min_bits 4

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synthesize -stages $out/stages

report_results               > $out/results.rpt
report_cell_usage -flat      > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate              > $out/estimate.rpt
write_netlist -flat $out/$top.v
