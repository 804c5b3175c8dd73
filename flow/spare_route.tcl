# ==========================================================================
# spare_route.tcl  Metal-only ECO: rewire spare cells and route changed nets
# ==========================================================================
# A scratch session on the final DEF. The edit list moves pins between
# nets and creates nets, and creates, removes or moves no instance. Every
# net whose pins changed loses its wires and is routed again on the
# allowed layers. Every other net is held: it is made special, with its
# wires and vias as special shapes, because the router otherwise moves
# neighbours and clock trunks. The DEF written here is read only for the
# changed nets' wiring.

source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer    $::env(ECO_TOP_LAYER)

set instances [llength [$block getInsts]]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# Names as the edit list spells them, or with bus brackets escaped as in DEF
proc find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $object
}

set touched {}
set edits [open $::env(ECO_EDITS)]
foreach line [split [read $edits] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "spare_route: net $name exists" }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        move {
            lassign $fields - name pin net_name
            set inst [find Inst $name]
            set net [find Net $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "spare_route: $line names no instance or net" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "spare_route: $name has no pin $pin" }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
            puts "spare_route: $name/$pin moves from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
        }
        default {
            error "spare_route: a metal-only edit list holds net and move lines alone, not: $line"
        }
    }
}
close $edits
if {[llength [$block getInsts]] != $instances} { error "spare_route: the instance count changed" }

# --------------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------------
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set count 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "spare_route: $held nets held as special wiring, $shapes shapes"
puts "spare_route: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] { }]"

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# --------------------------------------------------------------------------
# Antennas of the changed nets
# --------------------------------------------------------------------------
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set violations [check_antennas -net $name]
    puts "spare_route: antenna $name $violations"
}

write_def $::env(ECO_ROUTED_DEF)
set names [open $::env(ECO_NETS) w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
