# ==========================================================================
# hold_paths.tcl  Hold paths through the hold buffers of a layout
# ==========================================================================
# Reads a DEF and its SPEF (or, before routing, placement estimates) at one
# corner under one mode's SDC. Writes the endpoints that each hold buffer
# feeds (HOLD_OUT.ends), the clock net of each register (HOLD_OUT.clocks)
# and the worst hold path of each such endpoint (HOLD_OUT.json), which
# hold_buffers.py sorts by cause.

source [file join [file dirname [info script]] .. flow kit.tcl]
set corner   $::env(HOLD_CORNER)
set out      $::env(HOLD_OUT)

# The clock gate's arc from CLK to GCLK holds only while ENA or SE is 1,
# and OpenSTA then passes no rising edge, which leaves the registers of
# every gate untimed in shift. A copy of the view without the condition
# is read in its place.
proc gate_view {path} {
    global out
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} { error "hold_paths: no clock gate condition in $path" }
    set copy $out.[file tail $path]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

# Kit
read_kit_lef
read_kit_liberty $corner {} gate_view

# Design
read_def $::env(DESIGN_DEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
    read_spef $::env(DESIGN_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Endpoints behind each hold buffer
# The search follows nets forward through combinational cells and stops at
# sequential cells, macros and output ports.
proc is_endpoint {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

set block [ord::get_db_block]
set buffers [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { if {![string match hold* [$inst getName]]} continue; set inst }]]
if {[llength $buffers] == 0} { error "hold_paths: no hold buffer in the design" }

set ends_file [open $out.ends w]
set all_ends {}
foreach buffer $buffers {
    set seen {}
    set frontier [list $buffer]
    set found {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[is_endpoint $load_inst]} {
                        dict set found "[$load_inst getName]/[[$load getMTerm] getName]" 1
                    } elseif {![dict exists $seen [$load_inst getName]]} {
                        dict set seen [$load_inst getName] 1
                        lappend next $load_inst
                    }
                }
                foreach bterm [$net getBTerms] { dict set found [$bterm getName] 1 }
            }
        }
        set frontier $next
    }
    puts $ends_file "[$buffer getName]\t[[$buffer getMaster] getName]\t[join [dict keys $found] { }]"
    foreach end [dict keys $found] { dict set all_ends $end 1 }
}
close $ends_file
puts "hold_paths: [llength $buffers] hold buffers feed [dict size $all_ends] endpoints"

# Clock net of every register, to tell hops inside one leaf from others
set clocks_file [open $out.clocks w]
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    puts $clocks_file "[$inst getName]\t[[$pin getNet] getName]"
}
close $clocks_file

# Worst hold path of each endpoint
set pins {}
foreach end [dict keys $all_ends] {
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $end] }
    if {[llength $pin] == 0} { error "hold_paths: endpoint $end not found" }
    lappend pins $pin
}
report_checks -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $out.json
puts "hold_paths: done"
