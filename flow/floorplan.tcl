# ==========================================================================
# floorplan.tcl  Outline, macros, pins and taps of pte
# ==========================================================================
# The flow sources this file twice: before initialize_floorplan, where it
# only sizes the outline, and after it, where it places everything else.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set platform $::env(PLATFORM_DIR)

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc snap {value step} { return [expr {round(ceil($value / $step - 1e-9)) * $step}] }

# --------------------------------------------------------------------------
# Floorplan figures
# --------------------------------------------------------------------------
set utilization      0.52
set aspect_ratio     1.3
set core_margin      2.16
set row_height       0.27
set site_width       0.054
set macro_halo       2.0
set window_channel   24.0
set pin_rows         14.0
set hold_buffers     5
set hold_buffer_cell BUFx2_ASAP7_75t_L

set window_master    fakeram7_128x64
set state_master     fakeregfile_32x46
set store_master     fakeram_256x64

# Find macros by master and index them from their instance names, which
# may use '.' or '/' as the hierarchy separator.
proc macro_index {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {g_window\[(\d+)\][./]} $name -> index]} { return $index }
    if {[regexp {u_state_(offset|freq)[./]} $name -> which]} { return $which }
    if {[regexp {u_store_(low|high)[./]} $name -> which]} { return $which }
    error "floorplan: no index in macro name $name"
}

set windows {}
set states  {}
set stores  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $window_master} { dict set windows [macro_index [$inst getName]] $inst }
    if {$master eq $state_master}  { dict set states  [macro_index [$inst getName]] $inst }
    if {$master eq $store_master}  { dict set stores  [macro_index [$inst getName]] $inst }
}
if {[dict size $windows] != 16 || [dict size $states] != 2 || [dict size $stores] != 2} {
    error "floorplan: expected 16 + 2 + 2 macros, found [dict size $windows] + [dict size $states] + [dict size $stores]"
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $window_master] window_width window_height
lassign [master_size $state_master]  state_width state_height
lassign [master_size $store_master]  store_width store_height

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Cell area counts every flop at the area of its scan twin, and adds the
# hold buffers that the fakeram inputs are expected to need after routing.
if {[llength [$block getRows]] == 0} {
    set cell_area  0.0
    set macro_area 0.0
    set sram_inputs 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr sram_inputs }
            }
            continue
        }
        if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
            set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
    lassign [master_size $hold_buffer_cell] buffer_width buffer_height
    set hold_area [expr {$sram_inputs * $hold_buffers * $buffer_width * $buffer_height}]
    set core_area [expr {($cell_area + $hold_area) / $utilization + $macro_area}]

    # Solve (1.3 h - 2 m)(h - 2 m) = core area for the die height h.
    set a $aspect_ratio
    set b [expr {-2.0 * $core_margin * ($aspect_ratio + 1)}]
    set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
    set core_width  [snap [expr {$aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin}] $site_width]
    puts [format "floorplan: the netlist sizes the core to %.3f x %.3f um at %.0f%%" \
        $core_width $core_height [expr {100 * $utilization}]]

    # The outline was fixed at RTL freeze to the size above for the frozen
    # netlist. Later netlists keep it, and the log shows their utilization.
    set core_width  196.830
    set core_height 150.390
    set die_width   [expr {$core_width + 2 * $core_margin}]
    set die_height  [expr {$core_height + 2 * $core_margin}]
    puts [format "floorplan: fixed core %.3f x %.3f um, %.1f%% of its area outside the macros" \
        $core_width $core_height [expr {100 * ($cell_area + $hold_area) / ($core_width * $core_height - $macro_area)}]]

    set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
    set ::env(CORE_AREA) [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    unset -nocomplain ::env(CORE_UTILIZATION)
    puts [format "floorplan: cells %.1f um2, hold buffers %.1f um2 (%d SRAM inputs), macros %.1f um2" \
        $cell_area $hold_area $sram_inputs $macro_area]
    puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
    return
}

# --------------------------------------------------------------------------
# Core geometry
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set die_centre  [expr {[um [[$block getDieArea] xMax]] / 2.0}]

# Cell area of one unit, from the instance name prefix
proc unit_area {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# --------------------------------------------------------------------------
# Filter windows
# --------------------------------------------------------------------------
# Two pairs of columns, four windows high, flush with the north edge. The
# outer column of each pair lies on the die edge and the inner one faces
# it, pins to pins, across a channel that holds the windows' own logic and
# the SRAM hold buffers at 52%. The channel is never below 24 um.
# Windows in a column stand two rows apart. Abutted, the lowest pin of
# the upper window can only be reached within M4 spacing of the lower
# window's obstruction, and the router leaves a violation there.
set window_gap    [expr {2 * $row_height}]
set window_pitch  [expr {$window_height + $window_gap}]
set column_height [expr {4 * $window_height + 3 * $window_gap}]
set column_bottom [expr {$core_top - $column_height}]
set window_inputs 0
foreach mterm [[[ord::get_db] findMaster $window_master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr window_inputs }
}
lassign [master_size $hold_buffer_cell] buffer_width buffer_height
set window_buffers [expr {8 * $window_inputs * $hold_buffers * $buffer_width * $buffer_height}]
foreach side {west east} first {0 8} {
    set pattern [format {^g_window\[(%s)\][./]} [join [lmap i {0 1 2 3 4 5 6 7} {expr {$first + $i}}] |]]
    set logic [expr {([unit_area $pattern] + $window_buffers) / $utilization}]
    set channel [snap [expr {max($window_channel, $logic / $column_height + 2 * $macro_halo)}] $site_width]
    set channel_of($side) $channel
}

set west_outer  $core_left
set west_inner  [expr {$core_left + $window_width + $channel_of(west)}]
set west_right  [expr {$west_inner + $window_width}]
set east_outer  [expr {$core_right - $window_width}]
set east_inner  [expr {$east_outer - $channel_of(east) - $window_width}]
set east_left   $east_inner

for {set row 0} {$row < 4} {incr row} {
    set y [expr {$column_bottom + $row * $window_pitch}]
    place_macro -macro_name [[dict get $windows $row] getName]            -location [list $west_outer $y] -orientation MY
    place_macro -macro_name [[dict get $windows [expr {$row + 4}]] getName]  -location [list $west_inner $y] -orientation R0
    place_macro -macro_name [[dict get $windows [expr {$row + 8}]] getName]  -location [list $east_outer $y] -orientation R0
    place_macro -macro_name [[dict get $windows [expr {$row + 12}]] getName] -location [list $east_inner $y] -orientation MY
}

# --------------------------------------------------------------------------
# Estimator state
# --------------------------------------------------------------------------
# Back to back at the centre of the die, pins facing outwards into the
# estimator's rows.
set state_bottom [snap [expr {($core_bottom + $core_top) / 2.0 - $state_height / 2.0}] $row_height]
set state_left   [snap [expr {$die_centre - $state_width}] $site_width]
place_macro -macro_name [[dict get $states offset] getName] -location [list $state_left $state_bottom] -orientation R0
place_macro -macro_name [[dict get $states freq] getName] \
    -location [list [expr {$state_left + $state_width}] $state_bottom] -orientation MY

# --------------------------------------------------------------------------
# Holdover store
# --------------------------------------------------------------------------
# Face to face on the south edge west of the clock pins, with a channel of
# rows between them. The pair moves east only as far as the west window
# pair needs when the two would meet.
set store_channel [snap [expr {max($pin_rows, [unit_area {^u_holdover[./]}] / $utilization / $store_height + 2 * $macro_halo)}] $site_width]
set store_pair    [expr {2 * $store_width + $store_channel}]
set store_left    [snap [expr {$die_centre - $pin_rows - $store_pair}] $site_width]
if {$core_bottom + $store_height + $macro_halo > $column_bottom && $store_left < $west_right + $macro_halo} {
    set store_left [snap [expr {$west_right + $macro_halo}] $site_width]
}
place_macro -macro_name [[dict get $stores low] getName]  -location [list $store_left $core_bottom] -orientation MY
place_macro -macro_name [[dict get $stores high] getName] \
    -location [list [expr {$store_left + $store_width + $store_channel}] $core_bottom] -orientation R0

foreach inst [concat [dict values $windows] [dict values $states] [dict values $stores]] {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: window channels %.2f / %.2f um, holdover channel %.2f um" \
    $channel_of(west) $channel_of(east) $store_channel]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# tapcell cuts the rows round each macro and taps every row. Row pieces
# that it leaves bare get a tap of their own at each end, so every cell is
# within reach of one.
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} { dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taps [expr {[dict exists $tapped $y] ? [dict get $tapped $y] : {}}]
    set inside [lmap x $taps { expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]} }]
    if {[llength $inside]} continue
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap getWidth]}]] {
        set inst [odb::dbInst_create $block $tap "TAP_EXTRA_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIXED
        incr added
    }
}
puts "floorplan: $added taps added to bare row pieces"

# --------------------------------------------------------------------------
# Regional clock gates
# --------------------------------------------------------------------------
# The six gates sit side by side at the trunk hub, in the row just south
# of the estimator state, so their clock pins are a few microns apart.
set hub_y [expr {round(($state_bottom - $macro_halo - 2 * $row_height) * $dbu)}]
set hub_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $hub_y && $hub_y < [$box yMax] && [$box xMin] <= $die_centre * $dbu && $die_centre * $dbu < [$box xMax]} {
        set hub_row $row
    }
}
set site [[$hub_row getSite] getWidth]
set row_left [[$hub_row getBBox] xMin]
set x [expr {$row_left + int(round(($die_centre - 4.0) * $dbu - $row_left) / $site) * $site}]
set row_y [[$hub_row getBBox] yMin]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [lindex [$inst getLocation] 1] == $row_y} {
        lappend taken [list [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}]]
    }
}
foreach gate {ingest filter estimator phase dpll holdover} {
    set inst [$block findInst "u_gate_$gate.u_icg"]
    if {$inst eq "NULL"} { set inst [$block findInst "u_gate_$gate/u_icg"] }
    if {$inst eq "NULL"} { error "floorplan: no clock gate u_gate_$gate" }
    set width [[$inst getMaster] getWidth]
    set x [expr {$x + 4 * $site}]
    foreach span [lsort -integer -index 0 $taken] {
        if {$x < [lindex $span 1] + $site && $x + $width + $site > [lindex $span 0]} {
            set x [expr {[lindex $span 1] + $site}]
        }
    }
    lappend taken [list $x [expr {$x + $width}]]
    $inst setOrient [$hub_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Every signal pin is placed from the pin order file, at its offset from
# the west or south end of its edge. A pin of the design that the file
# lacks, or one of the file that the design lacks, stops the floorplan.
set pin_file [open $::env(PIN_ORDER_FILE)]
set pin_rows [lsearch -all -inline -not -regexp [split [read $pin_file] \n] {^(#|$|interface,)}]
close $pin_file

set die [$block getDieArea]
set placed {}
foreach row $pin_rows {
    lassign [split $row ,] interface pin edge layer order offset
    if {[$block findBTerm $pin] eq "NULL"} { error "floorplan: pin $pin of the pin order file is not in the design" }
    switch $edge {
        north { set location [list $offset [um [$die yMax]]]; set size {0.024 0.4} }
        south { set location [list $offset 0];                 set size {0.024 0.4} }
        west  { set location [list 0 $offset];                 set size {0.4 0.024} }
        east  { set location [list [um [$die xMax]] $offset];  set size {0.4 0.024} }
        default { error "floorplan: pin $pin on edge $edge" }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $pin 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $placed [$bterm getName]]} continue
    error "floorplan: pin [$bterm getName] is not in the pin order file"
}
puts "floorplan: [dict size $placed] pins placed from $::env(PIN_ORDER_FILE)"
