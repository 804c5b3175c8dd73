# ==========================================================================
# flop_vt.tcl  Flop threshold voltage by path slack
# ==========================================================================
# Sourced by cts_repair.tcl once the tree is built and the constraints are
# read again, before repair. Every flop goes to RVT, and a flop whose
# worst setup slack at SS, at its data input or its output, then lies
# below the margin goes back to its own flavour. Repair works from there,
# so a flop that still misses may be made faster by repair alone. The
# spare flops keep the spare cells' flavour, and the synchronizers keep
# theirs, because a slower flop resolves metastability more slowly.
set flop_vt_margin 10.0
set flop_vt_report [file join $::env(REPORTS_DIR) flop_vt.txt]

proc flop_vt_unit {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} { return spare }
    return [lindex [split $name ./] 0]
}

proc flop_vt_slack {inst} {
    set worst INF
    set name [get_full_name $inst]
    foreach pin_name {D Q QN} {
        set pin [get_pins -quiet $name/$pin_name]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Flops and their RVT twins
set flop_vt_swapped {}
set flop_vt_kept {}
set flop_vt_synchronizers {}
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_(L|SL)$} $master]} continue
    set name [get_full_name $inst]
    if {[string match spare_* $name]} continue
    if {[regexp {_sync[./](capture|data_out)|[./](settle|release)_(first|second)} $name]} {
        dict incr flop_vt_synchronizers [flop_vt_unit $name]
        continue
    }
    set twin [regsub {_(L|SL)$} $master _R]
    if {[get_lib_cells */$twin] eq ""} { error "flop_vt: no RVT twin of $master" }
    dict set flop_vt_swapped $name [list $master $twin]
}
if {![dict size $flop_vt_swapped]} { error "flop_vt: no flop to set" }

# All to RVT, then back where the margin is missed
dict for {name masters} $flop_vt_swapped {
    replace_cell [get_cells $name] [get_lib_cells */[lindex $masters 1]]
}
estimate_parasitics -placement
dict for {name masters} $flop_vt_swapped {
    set slack [flop_vt_slack [get_cells $name]]
    if {$slack ne "INF" && $slack < $flop_vt_margin} {
        replace_cell [get_cells $name] [get_lib_cells */[lindex $masters 0]]
        dict set flop_vt_kept $name $slack
    }
}
estimate_parasitics -placement

# Counts by unit
set counts {}
dict for {name masters} $flop_vt_swapped {
    set unit [flop_vt_unit $name]
    dict incr counts "$unit [expr {[dict exists $flop_vt_kept $name] ? {kept} : {rvt}}]"
}
set handle [open $flop_vt_report w]
puts $handle [format "%-24s %8s %8s" unit RVT kept]
foreach unit [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
    set rvt  [expr {[dict exists $counts "$unit rvt"] ? [dict get $counts "$unit rvt"] : 0}]
    set kept [expr {[dict exists $counts "$unit kept"] ? [dict get $counts "$unit kept"] : 0}]
    puts $handle [format "%-24s %8d %8d" $unit $rvt $kept]
}
puts $handle ""
dict for {unit count} $flop_vt_synchronizers {
    puts $handle [format "synchronizer flops of %s left as synthesized: %d" $unit $count]
}
puts $handle ""
dict for {name slack} $flop_vt_kept {
    puts $handle [format "kept %-60s %8.1f ps" $name $slack]
}
close $handle
puts [format "flop_vt: %d flops, %d to RVT, %d kept below %.0f ps of setup slack at SS" \
    [dict size $flop_vt_swapped] [expr {[dict size $flop_vt_swapped] - [dict size $flop_vt_kept]}] \
    [dict size $flop_vt_kept] $flop_vt_margin]
