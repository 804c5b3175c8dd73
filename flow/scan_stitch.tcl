# ==========================================================================
# scan_stitch.tcl  Stitch 16 scan chains by placement
# ==========================================================================

set block [ord::get_db_block]
set chain_count 16

set clock_order {core_clk axi_clk ts_clk syn_clk}

# --------------------------------------------------------------------------
# Clock of each scan flop
# --------------------------------------------------------------------------
# Follow the clock pin back through buffers, inverters and clock gates to a
# port. Before the clock tree there are at most a few such cells.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq {}} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $clock_order} { error "scan_stitch: [$inst getName] has no known clock ($clock)" }
    dict lappend flops $clock $inst
}

# --------------------------------------------------------------------------
# Chains per clock
# --------------------------------------------------------------------------
# The chains are split between the clocks by flop count (about 14,400 on
# core_clk, 1,030 on ts_clk, 400 on syn_clk and 90 on axi_clk). The split is
# fixed here because the shift constraints name each chain's clock.
set chains_of {core_clk 12 axi_clk 1 ts_clk 2 syn_clk 1}
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $chain_count} {
    error "scan_stitch: the split does not give $chain_count chains"
}
foreach clock $clock_order {
    if {![dict exists $chains_of $clock]} { error "scan_stitch: no chains for $clock" }
}

# --------------------------------------------------------------------------
# Synchronizer first stages
# --------------------------------------------------------------------------
# A flop whose data comes, through at most two gates, from a flop of
# another clock is the first stage of a synchronizer. No chain ends there.
proc first_stage {inst clock} {
    global clock_of
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[info exists clock_of([$driver getName])]} {
                    if {$clock_of([$driver getName]) ne $clock} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}
global clock_of
dict for {clock insts} $flops {
    foreach inst $insts { set clock_of([$inst getName]) $clock }
}

# --------------------------------------------------------------------------
# Order and stitch
# --------------------------------------------------------------------------
# Each clock's flops are cut into vertical strips, one a chain, and each
# strip is walked north and south in bands 10 um wide.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# Free a scan output from the tie cell and port buffer that the RTL's
# constant left on it.
proc release_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        odb::dbNet_destroy $net
        if {$driver eq ""} break
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

set band [expr {10 * [$block getDbUnitsPerMicron]}]
set chain 0
set report {}
foreach clock $clock_order {
    set insts [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $flops $clock]]
    set strips [dict get $chains_of $clock]
    set size [expr {int(ceil(double([llength $insts]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $insts [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set keyed [lmap inst $members {
            lassign [$inst getLocation] x y
            set column [expr {$x / $band}]
            list [expr {$column * 100000000 + ($column % 2 ? -$y : $y)}] $inst
        }]
        set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]

        # Move a synchronizer first stage off the end of the chain.
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i > 0 && [first_stage [lindex $order $last] $clock]} {incr i -1} {
            set held [lindex $order $last]
            lset order $last [lindex $order [expr {$i - 1}]]
            lset order [expr {$i - 1}] $held
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        release_output $out
        $out connect $previous

        lappend report [format "  chain %2d  %-8s %5d flops" $chain $clock [llength $order]]
        incr chain
    }
}
puts "scan_stitch: $chain chains"
puts [join $report \n]
