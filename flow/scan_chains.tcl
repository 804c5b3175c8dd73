# ==========================================================================
# scan_chains.tcl  Scan flops, chain split and stitching procedures
# ==========================================================================

set ::chain_count 16
set ::clock_order {core_clk axi_clk ts_clk syn_clk}

# The chains are split between the clocks by flop count (about 14,400 on
# core_clk, 1,030 on ts_clk, 400 on syn_clk and 90 on axi_clk). The split is
# fixed here because the shift constraints name each chain's clock.
set ::chains_of {core_clk 12 axi_clk 1 ts_clk 2 syn_clk 1}
if {[tcl::mathop::+ {*}[dict values $::chains_of]] != $::chain_count} {
    error "scan_chains: the split does not give $::chain_count chains"
}
foreach clock $::clock_order {
    if {![dict exists $::chains_of $clock]} { error "scan_chains: no chains for $clock" }
}

# --------------------------------------------------------------------------
# Clock of each scan flop
# --------------------------------------------------------------------------
# Follow the clock pin back through buffers, inverters and clock gates to a
# port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Scan flops by clock, in database order
proc scan_flops {} {
    global clock_order clock_of
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ni $clock_order} { error "scan_chains: [$inst getName] has no known clock ($clock)" }
        dict lappend flops $clock $inst
        set clock_of([$inst getName]) $clock
    }
    return $flops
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

proc move_first_stage_off_end {order clock} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0 && [first_stage [lindex $order $last] $clock]} {incr i -1} {
        set held [lindex $order $last]
        lset order $last [lindex $order [expr {$i - 1}]]
        lset order [expr {$i - 1}] $held
    }
    return $order
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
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

# Chain from scan_in to scan_out through the flops in order. The scan_out
# port must be free.
proc stitch {chain order} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    [[ord::get_db_block] findBTerm "scan_out\[$chain\]"] connect $previous
}
