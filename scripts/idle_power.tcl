# ==========================================================================
# idle_power.tcl  Power of one activity window in OpenSTA
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Wire loads come from the layout's parasitics where they are given
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS_BEGIN"
    report_parasitic_annotation -report_unannotated
    puts "PARASITICS_END"
}

foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------
# Each line holds a net, its transitions per ps and its duty. Every pin on
# the net takes them, clock pins included, so a stopped gate shows.
set stream [open $::env(POWER_ACTIVITY)]
set missing 0
while {[gets $stream line] >= 0} {
    lassign $line name density duty
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        incr missing
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
}
close $stream
puts "NETS_MISSING $missing"
report_activity_annotation

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
report_power -digits 6 > $::env(POWER_OUT)/power.rpt
report_power -digits 6 -instances [get_cells *] > $::env(POWER_OUT)/instances.rpt
puts "POWER_DONE"
