# ==========================================================================
# eco.tcl  Scan-port buffers, shift hold and slew after routing
# ==========================================================================
# The routed database is repaired in place of a new route: scan ports get
# the buffers that their late stitching left out, hold is repaired with
# the shift constraints, which the flow's own repair does not read, and a
# last round repairs slew and load. Every round times the wires as the
# kit's rules extract them, with the cut resistances and process corner
# of sign-off. Only the nets whose pins were added, resized or moved lose
# their wires and are routed again.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_START_DB)
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set spef_dir $::env(ECO_SPEF_DIR)
file mkdir $spef_dir

# The flow's own list of barred cells, which this session does not inherit.
# Without it hold repair takes the weak HB1xp67, whose long wires then
# break the slew limit at sign-off.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------
# Extraction takes each via's resistance from its cut layer in the
# database, in ohms. The platform's file gives the values in kilohms, which
# set_layer_rc stores as ohms only once Liberty has set the units, so they
# are set here from the same lines. Without them every via extracts as a
# short, and half of a routed net's resistance is lost.
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {!$cuts} { error "eco: no via resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X

# The router's extraction reaches its timer only through the SPEF file
# that it writes. Every corner reads the same file, as at sign-off.
proc extract {name} {
    global platform spef_dir library_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_dir/$name.spef
    foreach corner [dict keys $library_corners] { read_spef -corner $corner $spef_dir/$name.spef }
}

# --------------------------------------------------------------------------
# Routing of changed cells
# --------------------------------------------------------------------------
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Legalize, then route again the nets of every cell that is new, resized or
# moved since the snapshot.
proc route_changes {before} {
    global fillers
    detailed_placement
    check_placement
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    filler_placement $fillers
    global_connect
}

# --------------------------------------------------------------------------
# Shift constraints
# --------------------------------------------------------------------------
extract before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -min

# --------------------------------------------------------------------------
# Round 1: scan port and input buffers
# --------------------------------------------------------------------------
set before [snapshot]
remove_fillers
global_route -start_incremental

# A chain can start far from its pin, so the input buffer is a strong one.
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_R \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}

# Repair after the tree may remove a port's input buffer, which leaves
# the pin on logic. Every input that reaches a cell other than a buffer
# gets one again.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    puts "eco: input buffer for [$bterm getName]"
    incr port_buffers
}

route_changes $before

# --------------------------------------------------------------------------
# Round 2: hold on extracted wires
# --------------------------------------------------------------------------
extract buffered
set before [snapshot]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
route_changes $before

# --------------------------------------------------------------------------
# Round 3: slew and load on extracted wires
# --------------------------------------------------------------------------
# The test controls are constant under case analysis, and repair skips
# constant nets. Their slew limits hold in every mode, so the case analysis
# is lifted for this round.
extract held
unset_case_analysis [get_ports {test_mode scan_en}]
set before [snapshot]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
route_changes $before

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
# Shift holds both test controls high again for the closing figures.
set_case_analysis 1 [get_ports {test_mode scan_en}]
extract after
puts "eco: after"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ECO_END_DB)
