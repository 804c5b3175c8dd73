# ==========================================================================
# scan_swap.tcl  Swap every flip-flop for its scan twin
# ==========================================================================
# The kit's scan_replace fails on asap7, so the swap is done in odb. Each
# DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and flavour,
# under the same name, with SE on scan_en. SI stays open until the chains
# are stitched after global placement. Flops with an asynchronous set or
# clear have no twin and stay out of the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_swap: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_enable [port_net scan_en]

# --------------------------------------------------------------------------
# Flip-flops
# --------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for [$master getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# --------------------------------------------------------------------------
# Leaf clock gates
# --------------------------------------------------------------------------
# Synthesis ties the test enable of the gates it infers low. Put them on
# scan_en so that every register behind them shifts.
set opened 0
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set unused_ties {}
foreach inst $gates {
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL"} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
        $enable disconnect
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend unused_ties [$driver getInst] $net
        }
    }
    $enable connect $scan_enable
    incr opened
}

# Tie cells are removed after the walk, because the list of gates was
# taken before and a removed cell must not be visited.
foreach {tie net} $unused_ties {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

puts "scan_swap: $swapped flops swapped, $opened leaf clock gates put on scan_en"
