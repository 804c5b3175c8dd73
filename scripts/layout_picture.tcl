# ==========================================================================
# layout_picture.tcl  Picture of the routed pte layout
# ==========================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; LAYOUT_DEF names the
# DEF and LAYOUT_PNG the picture.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# The top straps and the reserved-track obstructions cover the whole die,
# so the picture leaves them out and shows the macros, cells and routing.
set hidden {}
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Blockages/Routing} {
    lappend hidden -display_option [list $control false]
}
save_image -width 600 {*}$hidden $::env(LAYOUT_PNG)
