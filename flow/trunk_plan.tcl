# ==========================================================================
# trunk_plan.tcl  Clock arrivals at the trunk taps and registers
# ==========================================================================
# Writes PLAN_OUT for run PLAN_RUN from PLAN_DEF, PLAN_SPEF and PLAN_SDC at
# the SS corner, and exits 1 on any tap or register without an arrival.
source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_kit_liberty SS

# Design, in the order of the sign-off timing run, so that the port
# budgets take the same reference registers
read_def $::env(PLAN_DEF)
read_spef $::env(PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLAN_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_sinks.tcl]

proc give_up {message} {
    puts "trunk_plan: FAIL $message"
    exit 1
}

# Early and late rising arrival at a pin, in ps
proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { give_up "no pin $name" }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        give_up "no clock arrival at $name"
    }
    list $early $late
}

proc stats {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# --------------------------------------------------------------------------
# Trunk taps
# --------------------------------------------------------------------------
set regions {ingest R1 filter R2 estimator R3 phase R4 dpll R5 holdover R6}
set taps {core_clk_trunk_root/A core_clk_trunk_root/Y core_clk_trunk_hub/A core_clk_trunk_hub/Y}
foreach {region label} $regions { lappend taps u_gate_$region.u_icg/CLK }
lappend taps core_clk_ungated_branch/A core_clk_ungated_branch/Y

set tap_rows {}
set gate_late {}
foreach name $taps {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { give_up "no trunk cell $inst_name" }
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    lassign [arrival $name] early late
    lappend tap_rows [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $early $late]
    if {[string match u_gate_* $name]} { lappend gate_late $late }
}

# --------------------------------------------------------------------------
# Registers by region and clock
# --------------------------------------------------------------------------
set roots {}
foreach {region label} $regions {
    set gate [$block findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} { give_up "no regional gate u_gate_$region" }
    dict set roots $label [list u_gate_$region [[$gate findITerm GCLK] getNet]]
}
dict set roots ungated [list core_clk_ungated_branch [$block findNet core_clk_ungated]]
foreach clock {axi_clk ts_clk syn_clk} {
    dict set roots $clock [list "$clock pin" [[$block findBTerm $clock] getNet]]
}

set register_arrivals {}
dict for {label entry} $roots {
    lassign $entry source net
    if {$net eq "NULL"} { give_up "no clock net for $label" }
    set early {}
    set late {}
    foreach sink [sinks_below $net] {
        lassign $sink kind name
        if {$kind ne "register"} continue
        lassign [arrival $name] pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
        dict set register_arrivals [get_full_name [get_pins $name]] [list $pin_early $pin_late]
    }
    if {![llength $late]} { give_up "no registers below $source" }
    dict set roots $label [list $source $early $late]
}

# --------------------------------------------------------------------------
# Crossing registers
# --------------------------------------------------------------------------
# Registers at the end of a timed path between axi_clk and core_clk, either
# way, as the clock targets count them.
set crossing {axi_clk {} core_clk {}}
set crossing_slack {}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach delay {min max} {
        set path_end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay] 0]
        if {$path_end eq ""} { give_up "no $delay path from $from to $to" }
        dict set crossing_slack $from,$delay [get_property $path_end slack]
    }
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path_end endpoint]
        set cell [get_cells -quiet -of_objects $endpoint]
        if {[llength $cell] != 1} continue
        set clock_pin [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
        if {[dict exists $register_arrivals $clock_pin] && $clock_pin ni [dict get $crossing $to]} {
            dict lappend crossing $to $clock_pin
        }
    }
}
dict for {clock pins} $crossing {
    if {![llength $pins]} { give_up "no $clock register ends a path between axi_clk and core_clk" }
}

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
set out [open $::env(PLAN_OUT) w]
proc line {{text ""}} { puts $::out $text }
proc register_row {label source early late} {
    lassign [stats $late] late_min late_mean late_max
    lassign [stats $early] early_min early_mean early_max
    line [format "%-10s %-24s %9d  %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f" $label $source [llength $late] \
        $late_min $late_mean $late_max $early_min $early_mean $early_max]
}
set rule [string repeat - 96]
set register_head [format "%-10s %-24s %9s  %26s  %26s" "" "" "" "late arrival (ps)" "early arrival (ps)"]
set register_columns [format "%-10s %-24s %9s  %8s %8s %8s  %8s %8s %8s" region "fed from" registers \
    earliest mean latest earliest mean latest]

line "# [string repeat = 74]"
line "# trunk_plan.txt  core_clk trunk plan of pte, generated"
line "# [string repeat = 74]"
line "Generated by flow/trunk_plan.tcl (make trunk-plan) from run $::env(PLAN_RUN): the final"
line "DEF with the sign-off SS parasitics (read_spef) and constraints/pte_func.sdc,"
line "at the SS corner with the constraints' 5% early and late derates. Arrivals"
line "are of the rising edge, in ps after the edge at the block pin."
line
line "Trunk taps"
line $rule
line [format "%-28s %-22s %8s %8s  %8s %8s" tap cell "x (um)" "y (um)" early late]
foreach row $tap_rows {
    line [format "%-28s %-22s %8.2f %8.2f  %8.1f %8.1f" {*}$row]
}
line $rule
line [format "Regional gate clock pins lie within %.1f ps of each other (late)." \
    [expr {[tcl::mathfunc::max {*}$gate_late] - [tcl::mathfunc::min {*}$gate_late]}]]
line
line "core_clk registers by region"
line $rule
line $register_head
line $register_columns
set core_early {}
set core_late {}
foreach label {R1 R2 R3 R4 R5 R6 ungated} {
    lassign [dict get $roots $label] source early late
    register_row $label $source $early $late
    lappend core_early {*}$early
    lappend core_late {*}$late
}
register_row all core_clk $core_early $core_late
line $rule
lassign [stats $core_late] low - high
line [format "core_clk skew over all regions: %.1f ps (late)." [expr {$high - $low}]]
line
line "Registers of the other clocks"
line $rule
line $register_head
line $register_columns
foreach label {axi_clk ts_clk syn_clk} {
    lassign [dict get $roots $label] source early late
    register_row $label $source $early $late
}
line $rule
line
line "Insertion delay by clock, for the chip's tree. The mean is of each register's"
line "midpoint between early and late arrival, the figure the port budgets count from."
line $rule
line [format "%-10s %9s  %16s %16s %16s" clock registers "earliest early" "mean" "latest late"]
foreach {clock labels} {core_clk {R1 R2 R3 R4 R5 R6 ungated} axi_clk axi_clk ts_clk ts_clk syn_clk syn_clk} {
    set early {}
    set late {}
    foreach label $labels {
        lassign [dict get $roots $label] source label_early label_late
        lappend early {*}$label_early
        lappend late {*}$label_late
    }
    set middle [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    line [format "%-10s %9d  %16.1f %16.1f %16.1f" $clock [llength $late] \
        [tcl::mathfunc::min {*}$early] $middle [tcl::mathfunc::max {*}$late]]
}
line $rule
line
line "Crossing registers between axi_clk and core_clk"
line $rule
line $register_head
line $register_columns
set spread {}
foreach clock {axi_clk core_clk} {
    set early {}
    set late {}
    foreach pin [dict get $crossing $clock] {
        lassign [dict get $register_arrivals $pin] pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
    }
    register_row $clock "$clock pin" $early $late
    lappend spread {*}$late
}
line $rule
lassign [stats $spread] low - high
line [format "Crossing registers of both clocks lie within %.1f ps of each other (late)." [expr {$high - $low}]]
line [format "Worst slack from core_clk to axi_clk: setup %+.1f ps, hold %+.1f ps." \
    [dict get $crossing_slack core_clk,max] [dict get $crossing_slack core_clk,min]]
line [format "Worst slack from axi_clk to core_clk: setup %+.1f ps, hold %+.1f ps." \
    [dict get $crossing_slack axi_clk,max] [dict get $crossing_slack axi_clk,min]]
close $out
puts "trunk_plan: wrote $::env(PLAN_OUT)"
