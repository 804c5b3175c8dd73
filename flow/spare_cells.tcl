# ==========================================================================
# spare_cells.tcl  Spare-cell groups at their planned sites
# ==========================================================================
# Runs after the first global placement, before the scan chains are
# stitched, so that the spare flops join the chains like any other flop.

set block [ord::get_db_block]
set db    [ord::get_db]

set sites_file [open $::env(SPARE_SITES)]
set lines [lsearch -all -inline -not -regexp [split [read $sites_file] \n] {^(#|$)}]
close $sites_file
if {[llength $lines] == 0} { error "spare_cells: no sites in $::env(SPARE_SITES)" }

set clock_net  [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} { error "spare_cells: core_clk or scan_en has no net" }

# Clock of each core_clk register: its region's net above any leaf clock
# gate, or the port's net where it is ungated
proc region_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {}} { return NULL }
        if {[regexp {^u_gate_\w+[./]u_icg$} [string map {\\ {}} [$driver getName]]]} { return $net }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return NULL }
        set net [$input getNet]
    }
    return $net
}

set registers {}
set source_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $source_of $net]} { dict set source_of $net [region_net $net] }
    set source [dict get $source_of $net]
    if {$source eq "NULL" || ([llength [$source getBTerms]] && $source ne $clock_net)} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $source]
}
if {[llength $registers] == 0} { error "spare_cells: no core_clk register found" }

proc nearest_clock {x y} {
    set best {}
    foreach register $::spare_registers {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return [lindex $best 1]
}
set ::spare_registers $registers

# Cells
set groups {}
foreach line $lines {
    lassign [split $line \t] group region name master x y orient
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "spare_cells: no master $master" }
    if {[$block findInst $name] ne "NULL"} { error "spare_cells: $name exists already" }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient [string map {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend groups $group $inst
}

# Ties, clocks and scan enable. Gate outputs stay open. The group's clock
# gate takes the nearest register's clock and passes it while test_mode or
# the core's synchronous reset is high, so that the flops shift with their
# chains and stay still once the core runs. Its enable is the reset, not a
# tie: with a constant on both inputs the timer takes the gate for shut in
# either mode, and every scan input after a spare flop goes untimed.
set test_net [[$block findBTerm test_mode] getNet]
if {$test_net eq "NULL"} { error "spare_cells: test_mode has no net" }
set reset_stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_core[./]hold\\?\[([0-9]+)\\?\]} [$inst getName] -> stage]} {
        if {$reset_stage eq {} || $stage > [lindex $reset_stage 0]} { set reset_stage [list $stage $inst] }
    }
}
if {$reset_stage eq {}} { error "spare_cells: no u_reset_core hold stage" }
set reset_net [[[lindex $reset_stage 1] findITerm QN] getNet]
if {$reset_net eq "NULL"} { error "spare_cells: the core reset stage's QN has no net" }
set clock_count {}
dict for {group insts} $groups {
    set low  [$block findInst [format spare_%02d_tielo $group]]
    set high [$block findInst [format spare_%02d_tiehi $group]]
    set gate [$block findInst [format spare_%02d_clkgate $group]]
    if {$low eq "NULL" || $high eq "NULL"} { error "spare_cells: group $group lacks a tie cell" }
    if {$gate eq "NULL"} { error "spare_cells: group $group lacks its clock gate" }
    set tie_net [odb::dbNet_create $block [format spare_%02d_low $group]]
    [$low findITerm L] connect $tie_net
    set gated_net [odb::dbNet_create $block [format spare_%02d_clock $group]]
    $gated_net setSigType CLOCK
    set source_net [nearest_clock {*}[$gate getLocation]]
    [$gate findITerm CLK] connect $source_net
    [$gate findITerm ENA] connect $reset_net
    [$gate findITerm SE] connect $test_net
    [$gate findITerm GCLK] connect $gated_net
    foreach inst $insts {
        if {$inst eq $low || $inst eq $high || $inst eq $gate} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK     { $iterm connect $gated_net }
                SE      { $iterm connect $enable_net }
                SI      {}
                default { $iterm connect $tie_net }
            }
        }
    }
    set source core_clk
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} { set source [[$iterm getInst] getName] }
    }
    dict incr clock_count $source
}

# Repair, the tree builder and hold repair leave the gates, ties and tie
# nets alone. The flops and clock gates stay free, because the tree
# builder stops on a dont_touch sink.
set untouched {}
dict for {group insts} $groups {
    foreach inst $insts {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} { lappend untouched [$inst getName] }
    }
}
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets spare_*_low]
puts "spare_cells: [dict size $groups] groups, [llength $lines] cells"
dict for {net count} $clock_count {
    puts [format "spare_cells:   %3d clock gates on %s" $count $net]
}
