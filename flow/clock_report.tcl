# ==========================================================================
# clock_report.tcl  Trunk arrivals, insertion delay and skew by region
# ==========================================================================
# Arrivals are the mean of early and late at each corner, derates
# included, as the port budgets count them.
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_sinks.tcl]

proc arrival {pin corner} {
    set times [clock_arrival $pin $corner]
    if {$times eq {}} { return {} }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# --------------------------------------------------------------------------
# Sinks by region
# --------------------------------------------------------------------------
set roots [dict create ungated core_clk_ungated axi axi_clk ts ts_clk syn syn_clk]
foreach region {ingest filter estimator phase dpll holdover} {
    dict set roots $region [[[$block findInst u_gate_$region.u_icg] findITerm GCLK] getNet]
}

set latency {}
set macro_pins {}
set latest_time -inf
set latest_pin {}
dict for {region root} $roots {
    if {![string match *dbNet* $root]} {
        set net [$block findNet $root]
        if {$net eq "NULL"} { set net [[$block findBTerm $root] getNet] }
        set root $net
    }
    foreach sink [sinks_below $root] {
        lassign $sink kind name
        set pin [get_pins $name]
        foreach corner {slow fast} {
            set time [arrival $pin $corner]
            if {$time eq {}} continue
            if {$kind eq "macro"} {
                dict lappend macro_pins $region [list $name $corner $time [lindex [clock_arrival $pin $corner] 1]]
            } else {
                dict lappend latency $region,$corner $time
                set late [lindex [clock_arrival $pin $corner] 1]
                if {$corner eq "slow" && $region ni {axi ts syn} && $late > $latest_time} {
                    set latest_time $late
                    set latest_pin $name
                }
            }
        }
    }
}

proc stats {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------
puts "\nTrunk arrivals (ps, mean of early and late)"
puts [format "  %-34s %8s %8s" pin slow fast]
set trunk_pins [list core_clk_trunk_root/A core_clk_trunk_hub/A core_clk_trunk_hub/Y core_clk_ungated_branch/Y]
foreach region {ingest filter estimator phase dpll holdover} { lappend trunk_pins u_gate_$region.u_icg/CLK }
foreach name $trunk_pins {
    set pin [get_pins $name]
    puts [format "  %-34s %8.1f %8.1f" $name [arrival $pin slow] [arrival $pin fast]]
}
foreach corner {slow fast} {
    set gates [lmap region {ingest filter estimator phase dpll holdover} { arrival [get_pins u_gate_$region.u_icg/CLK] $corner }]
    puts [format "  gate spread at %s: %.1f ps" $corner [expr {[tcl::mathfunc::max {*}$gates] - [tcl::mathfunc::min {*}$gates]}]]
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------
puts "\nRegister clock arrivals by region (ps)"
puts [format "  %-10s %6s  %8s %8s %8s  %8s %8s %8s" region count "slow min" mean max "fast min" mean max]
foreach region [dict keys $roots] {
    if {![dict exists $latency $region,slow]} continue
    lassign [stats [dict get $latency $region,slow]] slow_min slow_mean slow_max
    lassign [stats [dict get $latency $region,fast]] fast_min fast_mean fast_max
    puts [format "  %-10s %6d  %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f" $region [llength [dict get $latency $region,slow]] \
        $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max]
}

foreach corner {slow fast} {
    set core {}
    foreach region {ungated ingest filter estimator phase dpll holdover} { lappend core {*}[dict get $latency $region,$corner] }
    lassign [stats $core] low mean high
    puts [format "  core_clk at %s: %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
    lassign [stats [dict get $latency ungated,$corner]] - core_mean -
    lassign [stats [dict get $latency axi,$corner]] - axi_mean -
    puts [format "  axi_clk less ungated core_clk at %s: %.1f ps" $corner [expr {$axi_mean - $core_mean}]]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
puts "\nSRAM clock pins against their region's registers (ps)"
set insertion 0
dict for {region entries} $macro_pins {
    foreach entry $entries {
        lassign $entry name corner time late
        lassign [stats [dict get $latency $region,$corner]] - mean -
        if {$corner eq "slow"} {
            puts [format "  %-50s %8.1f  region mean %8.1f  difference %6.1f" $name $time $mean [expr {$time - $mean}]]
            set insertion [expr {max($insertion, $late)}]
        }
    }
}
foreach region {ungated ingest filter estimator phase dpll holdover} {
    foreach time [dict get $latency $region,slow] { set insertion [expr {max($insertion, $time)}] }
}
puts [format "\nLargest core_clk insertion at slow (register mean, macro late): %.1f ps" $insertion]

# --------------------------------------------------------------------------
# Latest register
# --------------------------------------------------------------------------
puts "\nClock path to the latest core_clk register at slow (late arrival, ps)"
set slash [string last / $latest_pin]
set iterm [[$block findInst [string range $latest_pin 0 [expr {$slash - 1}]]] findITerm [string range $latest_pin [expr {$slash + 1}] end]]
set path {}
while {[set net [$iterm getNet]] ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq {}} break
    set path [linsert $path 0 $driver]
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} break
}
foreach driver $path {
    set inst [$driver getInst]
    set name [$inst getName]/[[$driver getMTerm] getName]
    puts [format "  %-40s %-22s fanout %3d %8.1f" $name [[$inst getMaster] getName] \
        [expr {[llength [[$driver getNet] getITerms]] - 1}] [lindex [clock_arrival [get_pins $name] slow] 1]]
}
puts [format "  %-40s %-22s %10s %8.1f" $latest_pin register "" $latest_time]
