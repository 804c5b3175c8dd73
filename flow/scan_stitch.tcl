# ==========================================================================
# scan_stitch.tcl  Stitch 16 scan chains by placement
# ==========================================================================

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set flops [scan_flops]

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

# --------------------------------------------------------------------------
# Order and stitch
# --------------------------------------------------------------------------
# Each clock's flops are cut into vertical strips, one a chain, and each
# strip is walked north and south in bands 10 um wide. The chains are
# walked again by clock tree leaf once the tree is built.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set chain 0
set report {}
foreach clock $::clock_order {
    set insts [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $flops $clock]]
    set strips [dict get $::chains_of $clock]
    set size [expr {int(ceil(double([llength $insts]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $insts [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set keyed [lmap inst $members {
            lassign [$inst getLocation] x y
            set column [expr {$x / $band}]
            list [expr {$column * 100000000 + ($column % 2 ? -$y : $y)}] $inst
        }]
        set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
        set order [move_first_stage_off_end $order $clock]

        release_output [$block findBTerm "scan_out\[$chain\]"]
        stitch $chain $order

        lappend report [format "  chain %2d  %-8s %5d flops" $chain $clock [llength $order]]
        incr chain
    }
}
puts "scan_stitch: $chain chains"
puts [join $report \n]
