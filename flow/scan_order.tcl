# ==========================================================================
# scan_order.tcl  Scan chains walked again by clock tree leaf
# ==========================================================================
# The chains of placement are walked by location, so most hops join two
# leaves of the clock tree and need hold buffers. Once the tree is built
# each clock's flops are walked depth first through it: all flops of one
# leaf net in a row, and from one leaf to the next leaf of the nearest
# branch. Nothing is placed or moved, so the tree is the same whatever the
# order.

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]

proc hilbert_index {x y} {
    set size 4096
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set ::grid_step [expr {max([$die dx], [$die dy]) / 4096.0 + 1}]
proc location_key {x y} {
    hilbert_index [expr {int($x / $::grid_step)}] [expr {int($y / $::grid_step)}]
}

# --------------------------------------------------------------------------
# Clock tree walk
# --------------------------------------------------------------------------
# Child nets of a clock net: the outputs of the buffers, inverters and
# clock gates that it drives.
proc child_nets {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
        }
    }
    return $children
}

proc net_flops {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
              [string match SDF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }
}

# Flops below a net and their centre, children first
proc subtree {net} {
    global subtree_of
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [net_flops $net] {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach child [child_nets $net] {
        lassign [subtree $child] child_x child_y child_count
        set sum_x [expr {$sum_x + $child_x * $child_count}]
        set sum_y [expr {$sum_y + $child_y * $child_count}]
        incr count $child_count
    }
    set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : {0 0 0}}]
    set subtree_of([$net getName]) $centre
    return $centre
}

# Flops of a net along the curve, then its branches in the order of their
# centres along the curve.
proc walk_tree {net} {
    global subtree_of
    set keyed [lmap inst [net_flops $net] {
        lassign [$inst getLocation] x y
        list [location_key $x $y] $inst
    }]
    set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set branches {}
    foreach child [child_nets $net] {
        lassign $subtree_of([$child getName]) x y count
        if {$count} { lappend branches [list [location_key $x $y] $child] }
    }
    foreach entry [lsort -integer -index 0 $branches] {
        lappend order {*}[walk_tree [lindex $entry 1]]
    }
    return $order
}

# --------------------------------------------------------------------------
# Hops between leaf nets
# --------------------------------------------------------------------------
# A hop's distance is the number of tree levels from the launching flop's
# leaf net up to the first net above both flops.
proc net_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
        }
    }
    return NULL
}

proc ancestors {net} {
    set chain {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend chain [$net getName]
        if {[llength [$net getBTerms]]} break
        set net [net_driver_input $net]
    }
    return $chain
}

proc hop_table {chains} {
    set hops {}
    foreach order $chains {
        for {set index 1} {$index < [llength $order]} {incr index} {
            set from [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
            set to [[[lindex $order $index] findITerm CLK] getNet]
            if {$from eq $to} {
                dict incr hops 0
                continue
            }
            set above [ancestors $to]
            set levels 0
            foreach name [ancestors $from] {
                if {$name in $above} break
                incr levels
            }
            dict incr hops $levels
        }
    }
    return $hops
}

# Chains as stitched, each from its scan_in port, by tracing every SI pin
# back through buffers and inverters to the flop or port that drives it
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq {}} break
        if {[string match SDF* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc old_chains {flops} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [concat {*}[dict values $flops]] {
        set source [scan_source [$inst findITerm SI]]
        if {$source eq ""} { error "scan_order: [$inst getName] has no scan source" }
        dict set next $source $inst
    }
    set chains {}
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        set order {}
        set key "scan_in\[$chain\]"
        while {[dict exists $next $key] && [llength $order] <= 20000} {
            set inst [dict get $next $key]
            lappend order $inst
            set key [$inst getName]
        }
        lappend chains $order
    }
    return $chains
}

proc print_hops {title hops} {
    set total [tcl::mathop::+ {*}[dict values $hops]]
    set between [expr {$total - ([dict exists $hops 0] ? [dict get $hops 0] : 0)}]
    puts [format "scan_order: %s, %d hops, %d between leaf nets" $title $total $between]
    foreach levels [lsort -integer [dict keys $hops]] {
        puts [format "  levels to common net %2d  %6d hops" $levels [dict get $hops $levels]]
    }
}

global clock_of
set flops [scan_flops]
set placed [old_chains $flops]
if {[llength [concat {*}$placed]] != [llength [concat {*}[dict values $flops]]]} {
    error "scan_order: the placed chains hold [llength [concat {*}$placed]] flops of [llength [concat {*}[dict values $flops]]]"
}
print_hops "chains by location" [hop_table $placed]

if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "location"} {
    puts "scan_order: chains kept as placed"
    return
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
set orders {}
foreach clock $::clock_order {
    set root [[$block findBTerm $clock] getNet]
    subtree $root
    set walked [walk_tree $root]
    if {[llength $walked] != [llength [dict get $flops $clock]] ||
        [llength [lsort -unique $walked]] != [llength $walked]} {
        error "scan_order: the walk of $clock found [llength $walked] flops of [llength [dict get $flops $clock]]"
    }
    set strips [dict get $::chains_of $clock]
    set size [expr {int(ceil(double([llength $walked]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $walked [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        if {![llength $members]} { error "scan_order: chain $strip of $clock is empty" }
        lappend orders [list $clock [move_first_stage_off_end $members $clock]]
    }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
# The old links come off first. A buffer that placement put on a scan net
# drives nothing afterwards and is removed, and so is any buffer behind it.
# Spare cells are dont_touch and stay.
foreach insts [dict values $flops] {
    foreach inst $insts { [$inst findITerm SI] disconnect }
}
for {set chain 0} {$chain < $::chain_count} {incr chain} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
}

set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
            if {[$net getSigType] eq "CLOCK"} continue
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
}

set chain 0
set new_chains {}
foreach entry $orders {
    lassign $entry clock order
    stitch $chain $order
    lappend new_chains $order
    puts [format "  chain %2d  %-8s %5d flops" $chain $clock [llength $order]]
    incr chain
}
puts "scan_order: $removed buffers of the old scan nets removed"
print_hops "chains by clock tree leaf" [hop_table $new_chains]
