# ==========================================================================
# clock_tree.tcl  core_clk sinks and tree cells, one row each
# ==========================================================================
# Rows go to TREE_OUT, tab-separated under a header line. A sink row's net
# is the net that clocks it, and a buffer row's net is the one it drives.
# Levels count the buffers and inverters below the regional net (or
# core_clk_ungated). The path runs from below that net to the driver of
# the row's net, clock gates included. Arrivals are late, rising, at SS,
# taken at the row's pin.

source [file join [file dirname [info script]] .. flow kit.tcl]

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
foreach name {TREE_DEF TREE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set def_file $::env(TREE_DEF)
set out_file $::env(TREE_OUT)
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints pte_func.sdc]]
set spef_file [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
foreach file [list $def_file $sdc_file $spef_file] {
    if {$file ne "" && ![file readable $file]} { fail "cannot read $file" }
}

# Kit
read_kit_lef
read_kit_liberty SS

# Design
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} else {
    # The tree stage prices clock wires on M5, and so does this estimate.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no core_clk port net" }

set trunk_cells {}
foreach name {core_clk_trunk_root core_clk_trunk_hub core_clk_ungated_branch} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no trunk cell $name in $def_file" }
    dict set trunk_cells $name trunk
}
dict set trunk_cells core_clk_ungated_branch ungated

foreach region {ingest filter estimator phase dpll holdover} {
    set gate [$block findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} { fail "no regional gate u_gate_$region.u_icg in $def_file" }
    dict set trunk_cells [$gate getName] $region
}

# --------------------------------------------------------------------------
# Walk
# --------------------------------------------------------------------------
# The walk starts at the port, so a sink hung anywhere on the trunk is
# found too, with region trunk.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return {}
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    format "%.2f\t%.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set rows {}
set seen {}
set queue [list [list [$port getNet] trunk - 0 {}]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net region gate level path
    set fanout [load_count $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin_name $name/[[$iterm getMTerm] getName]
        set key [string map {\\ {}} $pin_name]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        set here [list $pin_name $region $gate $level [join $path ,] [$net getName] $fanout [location $iterm]]

        if {[dict exists $trunk_cells $name]} {
            set below [output_net $inst]
            if {$below ne {}} { lappend queue [list $below [dict get $trunk_cells $name] - 0 {}] }
        } elseif {[[$inst getMaster] isBlock]} {
            lappend rows [linsert $here 1 macro]
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
            lappend rows [linsert $here 1 [expr {[[$iterm getMTerm] getName] eq "CLK" ? "register" : "other"}]]
        } elseif {[regexp {^ICG} $master]} {
            lappend rows [linsert $here 1 leaf_gate]
            set below [output_net $inst]
            if {$below ne {}} { lappend queue [list $below $region $name $level [concat $path $name:$master]] }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set below [output_net $inst]
            set cells [concat $path $name:$master]
            if {$below eq {}} {
                lappend rows [list $pin_name buffer $region $gate [expr {$level + 1}] [join $cells ,] - 0 [location $iterm]]
                continue
            }
            lappend rows [list $pin_name buffer $region $gate [expr {$level + 1}] [join $cells ,] \
                [$below getName] [load_count $below] [location $iterm]]
            lappend queue [list $below $region $gate [expr {$level + 1}] $cells]
        } else {
            lappend rows [linsert $here 1 other]
        }
    }
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------
set handle [open $out_file w]
puts $handle [join {pin kind region leaf_gate level path net fanout x y arrival} \t]
set counts [dict create register 0 macro 0 leaf_gate 0 buffer 0 other 0]
set missing 0
set sink_times {}
foreach row $rows {
    lassign $row pin_name kind
    dict incr counts $kind
    set time -
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 1} {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { set time [format %.1f $value] }
    }
    if {$kind in {register macro leaf_gate}} {
        if {$time eq "-"} {
            incr missing
        } elseif {$kind ne "leaf_gate"} {
            lappend sink_times $time
        }
    }
    puts $handle [join [concat $row $time] \t]
}
close $handle

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set sinks [expr {[dict get $counts register] + [dict get $counts macro] + [dict get $counts leaf_gate]}]
puts [format "clock_tree: %s with %s: %d registers, %d macro pins, %d leaf gates, %d tree cells, %d other loads" \
    [file tail $def_file] $parasitics [dict get $counts register] [dict get $counts macro] \
    [dict get $counts leaf_gate] [dict get $counts buffer] [dict get $counts other]]
if {$sinks == 0} { fail "no core_clk sinks below the trunk" }

# Every core_clk register that the timer knows must have been walked. The
# timer gives names without the escapes that the database keeps.
set walked 0
set unwalked {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[dict exists $seen [get_full_name $pin]]} {
        incr walked
    } else {
        lappend unwalked [get_full_name $pin]
    }
}
if {[llength $unwalked]} {
    puts "clock_tree: [llength $unwalked] core_clk clock pins off the walk, as [lrange $unwalked 0 4]"
    fail "the walk missed core_clk sinks"
}
if {$missing > 0.01 * $sinks} { fail "$missing of $sinks sinks have no arrival" }
if {[llength $sink_times] == 0} { fail "no register or macro arrival" }

set earliest [tcl::mathfunc::min {*}$sink_times]
set latest [tcl::mathfunc::max {*}$sink_times]
puts [format "clock_tree: %d sinks without arrival, registers and macros %.1f to %.1f ps, skew %.1f ps" \
    $missing $earliest $latest [expr {$latest - $earliest}]]
puts "clock_tree: wrote $out_file"
