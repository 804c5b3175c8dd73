# ==========================================================================
# cts.tcl  core_clk trunk, hub and clock tree settings
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

if {[info exists ::env(ROUTER_SETTINGS_TCL)]} { source $::env(ROUTER_SETTINGS_TCL) }

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and above, so M5's values are nearer the truth.
set_wire_rc -clock -layer M5

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own and clock
# them well before their flops. Their clock pins come off here and join
# the register tree of their own region after it is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# --------------------------------------------------------------------------
# Regional gates and hub
# --------------------------------------------------------------------------
set gates {}
foreach region {ingest filter estimator phase dpll holdover} {
    set gate [$block findInst "u_gate_$region.u_icg"]
    if {$gate eq "NULL"} { set gate [$block findInst "u_gate_$region/u_icg"] }
    if {$gate eq "NULL"} { error "cts: no regional gate u_gate_$region" }
    dict set gates $region $gate
}

# The regional gates come from synthesis in RVT. They sit early in the
# tree, so they take the faster flavour of the tree's own cells.
dict for {region gate} $gates {
    set master [[$gate getMaster] getName]
    $gate swapMaster [$db findMaster [regsub {_[A-Z]+$} $master _L]]
}

set hub_x 0
set hub_y 0
dict for {region gate} $gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set hub_x [expr {$hub_x + $x / 6.0}]
    set hub_y [expr {$hub_y + $y / 6.0}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hub_y [expr {$hub_y - $row_height}]

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------
# core_clk runs from its south pin straight north to the hub. The root
# buffer sits at the pin, and the hub buffer feeds the six gates and the
# branch of the ungated register region, all within a few microns.
set port     [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_y   [[$block getCoreArea] yMin]

set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_net    [clock_net core_clk_trunk]
set hub_net      [clock_net core_clk_hub]
set ungated_net  [clock_net core_clk_ungated]

set root   [add_buffer core_clk_trunk_root $trunk_master $port_net $trunk_net]
set hub    [add_buffer core_clk_trunk_hub  $trunk_master $trunk_net $hub_net]
set branch [add_buffer core_clk_ungated_branch $trunk_master $hub_net $ungated_net]
place_near $root   $port_x [expr {$core_y + $row_height}]
place_near $hub    $hub_x $hub_y
place_near $branch $hub_x [expr {$hub_y - $row_height}]

set gate_pins [lmap gate [dict values $gates] { $gate findITerm CLK }]
set moved 0
foreach iterm $sinks {
    $iterm disconnect
    if {$iterm in $gate_pins} {
        $iterm connect $hub_net
    } else {
        $iterm connect $ungated_net
        incr moved
    }
}
puts [format "cts: trunk from (%.2f, %.2f) to hub (%.2f, %.2f) um, %d ungated sinks" \
    [expr {double($port_x) / [$block getDbUnitsPerMicron]}] 0.0 \
    [expr {double($hub_x) / [$block getDbUnitsPerMicron]}] [expr {double($hub_y) / [$block getDbUnitsPerMicron]}] $moved]

detailed_placement
foreach inst [list $root $hub $branch] { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells {core_clk_trunk_root core_clk_trunk_hub core_clk_ungated_branch}]
set_dont_touch [get_nets {core_clk_trunk core_clk_hub}]

# --------------------------------------------------------------------------
# Tree builder
# --------------------------------------------------------------------------
# The trunk is dont_touch, so the builder keeps it and balances every
# branch below the hub, leaf clock gates included. Tree cells are LVT,
# like the flops.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Sinks are clustered by 32 within 25 um. With release 1.3's spare flops on
# the regional nets, the builder's default clustering left hold repair above
# its 3,000-buffer limit (4,553 buffers) and clusters of 16 within 20 um
# cost about 0.5 mW of clock power; 32 within 25 um gave the fewest hold
# buffers (2,495) and the lowest clock power of the trials in the spare-cell
# trial record (runs, spare-trials).
set tree_arguments [list -sink_clustering_enable -repair_clock_nets -buf_list $tree_buffers \
    -sink_clustering_size 32 -sink_clustering_max_diameter 25]
if {[info exists ::tree_options]} { lappend tree_arguments {*}$::tree_options }
set ::env(CTS_ARGS) $tree_arguments
