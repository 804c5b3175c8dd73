# ==========================================================================
# cts_repair.tcl  SRAM clocks, axi_clk balance and repair after CTS
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# Each macro joins the register tree below its old net. The leaf buffer
# nearest its clock pin is found, and the net ahead of that buffer is
# taken, or one higher up where that net drives registers itself. Only
# buffers and inverters are followed, so a macro never comes behind a leaf
# clock gate, and only nets of the clock's own polarity are taken.
#
# A macro clock pin loads 25 fF, as much as some fifty flops, and the tree
# builder sized its cells without it. Each macro therefore gets a buffer
# of its own at its clock pins, fed from a net higher up than the one
# found, and the registers' leaves keep the load that they were built for.
proc register_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers && !$inverted} { lappend leaves $net }
    }
    return $leaves
}

proc register_pins {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

# Each macro starts one level above its leaf, and the lead search below
# moves it from there. Feeding all 16 window buffers two levels up once hung
# them on the filter region's top net, which made the whole region late
# and broke hold on the paths into it.
set sram_lead_levels 1
set leaves_of {}
set macro_pins {}
foreach entry $::sram_clocks {
    lassign $entry inst_name pin_name net_name
    if {![dict exists $leaves_of $net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "cts_repair: clock net $net_name is gone" }
        set drivers {}
        foreach leaf [register_leaves $net] {
            set driver [leaf_driver $leaf]
            if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} { lappend drivers $driver }
        }
        dict set leaves_of $net_name $drivers
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance inf
    foreach driver [dict get $leaves_of $net_name] {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "cts_repair: no leaf buffer below $net_name for $inst_name/$pin_name" }
    set feed [[$best findITerm A] getNet]
    while {[llength [register_pins $feed]]} {
        set upper [leaf_driver $feed]
        if {$upper eq {} || ![string match BUF* [[$upper getMaster] getName]]} break
        set feed [[$upper findITerm A] getNet]
    }
    set feeds [list $feed]
    while {1} {
        set upper [leaf_driver [lindex $feeds end]]
        if {$upper eq {} || ![string match BUF* [[$upper getMaster] getName]]} break
        lappend feeds [[$upper findITerm A] getNet]
    }
    set level [expr {min($sram_lead_levels, [llength $feeds] - 1)}]
    set feed [lindex $feeds $level]
    dict lappend macro_pins $inst_name [list $iterm $feed $best $best_distance $feeds $level]
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_feeds {}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {inst_name pins} $macro_pins {
    lassign [lindex $pins 0] - feed best distance feeds level
    dict set sram_feeds sram_clkbuf_$index [list $inst_name $feeds $level $best]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins] - [$sram_buffer getWidth] / 2}]
    set y [expr {$sum_y / [llength $pins] - [$sram_buffer getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_repair: %s on sram_clkbuf_%d from %s, ahead of %s at %.1f um" $inst_name $index [$feed getName] \
        [$best getName] [expr {$distance / double($dbu)}]]
    incr index
}
detailed_placement

# --------------------------------------------------------------------------
# Branch balance
# --------------------------------------------------------------------------
# The tree builder balances each of the seven core_clk branches (six
# regional gates and the ungated region) on its own, and their means can
# come tens of picoseconds apart. Each branch gets delay buffers in front
# of its tree while they bring its registers' mean arrival at SS nearer
# the latest of the seven means, and axi_clk, which has no trunk at all,
# nearer the ungated region. The branch buffer and gates stay as they
# are, so the buffers go before the loads, not after the driver. A buffer
# that makes its branch's latest register later than the tree's latest
# comes out again: padding by the mean once put the slowest leaf gate of a
# wide branch at the late end of the whole tree.
source [file join [file dirname [info script]] clock_sinks.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pad_branch {net_name target ceiling} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_register_arrival [$block findNet $net_name] slow]
    set added 0
    while {$mean < $target && $added < 12} {
        set driver [lindex [lmap iterm [[$block findNet $net_name] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found x y
        } else {
            set box [[lindex [[$block findBTerm $net_name] getBPins] 0] getBBox]
            set x [$box xMin]
            set y [expr {[$box yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        }
        set net [$block findNet $net_name]
        set load_terms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
        insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${net_name}_delay -net_name ${net_name}_delay
        estimate_parasitics -placement
        set padded [mean_register_arrival $net slow]

        # A buffer that overshoots by more than the miss it cures comes
        # out again, by hand, because remove_buffers with a name that
        # matches nothing strips every buffer.
        if {$padded - $target > $target - $mean || [latest_register_arrival $net slow] > $ceiling} {
            set new_net [[lindex $load_terms 0] getNet]
            set buffer [lindex [lmap iterm [$new_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
            foreach iterm $load_terms {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $new_net
            estimate_parasitics -placement
            break
        }
        set mean $padded
        incr added
    }
    puts [format "cts_repair: %s mean %.1f ps against %.1f ps, %d delay buffers" $net_name $mean $target $added]
}

set branches [list core_clk_ungated]
foreach region {ingest filter estimator phase dpll holdover} {
    set gate [$block findInst u_gate_$region.u_icg]
    if {$gate eq "NULL"} { set gate [$block findInst u_gate_$region/u_icg] }
    lappend branches [[[$gate findITerm GCLK] getNet] getName]
}
set means {}
set ceiling -inf
foreach net_name $branches {
    set net [$block findNet $net_name]
    lappend means [mean_register_arrival $net slow]
    set ceiling [expr {max($ceiling, [latest_register_arrival $net slow])}]
}
set target [tcl::mathfunc::max {*}$means]
foreach net_name $branches { pad_branch $net_name $target $ceiling }
pad_branch axi_clk [mean_register_arrival [$block findNet core_clk_ungated] slow] $ceiling
detailed_placement

# --------------------------------------------------------------------------
# SRAM clock lead
# --------------------------------------------------------------------------
# An SRAM clock a little ahead of its registers eases the macros' input
# hold of 50 ps and their read paths, but it counts in the skew and takes
# time from their write paths. Each macro buffer moves a tree level up or
# down until, at SS, it comes 0 to 45 ps ahead of the mean of the
# registers on the leaf that it was hung beside, and no more than 50 ps
# ahead of the latest core_clk register, which leaves 30 ps of the skew
# limit to the step from estimate to extraction. The lowest level is the
# net that feeds the leaf's buffer, where a macro can still miss the cap.
# A level is worth about 35 ps here, so the window is wider than a level.
# A buffer moves one way only, so the search ends.
set lead_min 0.0
set lead_max 45.0
set span_max 50.0

proc late_arrival {pin} {
    set times [clock_arrival $pin slow]
    if {$times eq {}} { error "cts_repair: no clock arrival at [get_full_name $pin]" }
    return [lindex $times 1]
}

set latest [latest_register_arrival [[$block findBTerm core_clk] getNet] slow]

set directions {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {buffer_name entry} $sram_feeds {
        lassign $entry inst_name feeds level best
        set buffer [$block findInst $buffer_name]
        set registers [register_pins [[$best findITerm Y] getNet]]
        set reference [expr {[tcl::mathop::+ {*}[lmap iterm $registers {
            late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]] / [llength $registers]}]
        set macro_pin [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set arrival [late_arrival [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]]
        set lead [expr {$reference - $arrival}]
        set step 0
        if {($lead > $lead_max || $latest - $arrival > $span_max) && $level > 0} {
            set step -1
        } elseif {$lead < $lead_min && $level < [llength $feeds] - 1} {
            set step 1
        }
        if {$round == 3 || $step == 0 || ([dict exists $directions $buffer_name] && [dict get $directions $buffer_name] != $step)} {
            puts [format "cts_repair: %s at %.1f ps, %.1f ps ahead of its leaf, %d levels above it" \
                $inst_name $arrival $lead [expr {$level + 1}]]
            dict unset sram_feeds $buffer_name
            continue
        }
        dict set directions $buffer_name $step
        incr level $step
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $feeds $level]
        dict set sram_feeds $buffer_name [list $inst_name $feeds $level $best]
        incr moved
    }
    if {!$moved} break
}
puts [format "cts_repair: latest core_clk register at %.1f ps" $latest]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan order
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_order.tcl]

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Flop threshold voltage
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] flop_vt.tcl]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
