# ==========================================================================
# final_report.tcl  Supply layer resistance before the final report
# ==========================================================================
# M8 and M9 carry only power, and the platform leaves their resistance at
# zero. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
