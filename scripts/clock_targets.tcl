# ==========================================================================
# clock_targets.tcl  Clock-tree targets of the specification
# ==========================================================================
# Reads a DEF with a built tree, and its SPEF where one exists, at the SS
# corner, and prints one FIGURE line a target. Any target that misses, or
# that finds nothing to measure, ends the run with exit 1.

source [file join [file dirname [info script]] .. flow kit.tcl]

# Limits
set insertion_limit 350.0
set skew_limit      80.0
set crossing_limit  80.0
set trunk_limit     25.0

# Kit
read_kit_lef
read_kit_liberty SS

# Design
read_def $::env(DESIGN_DEF)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
    read_spef $::env(DESIGN_SPEF)
} else {
    estimate_parasitics -placement
}

set failures 0
proc judge {name value limit sense} {
    global failures
    puts [format "FIGURE %s %.1f" $name $value]
    if {($sense eq "max" && $value > $limit) || ($sense eq "min" && $value < $limit)} {
        puts [format "clock_targets: FAIL %s %.1f, limit %.1f" $name $value $limit]
        incr failures
    }
}

proc latency {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return [expr {double($value)}]
}

# --------------------------------------------------------------------------
# core_clk insertion delay and skew
# --------------------------------------------------------------------------
set sinks [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
if {[llength $sinks] == 0} {
    puts "clock_targets: FAIL no core_clk sinks found"
    exit 1
}
set latencies {}
set missing 0
foreach pin $sinks {
    set value [latency $pin]
    if {$value eq ""} { incr missing; continue }
    dict set latencies [get_full_name $pin] $value
}
if {$missing > 0 || [dict size $latencies] == 0} {
    puts "clock_targets: FAIL $missing core_clk sinks have no clock arrival"
    exit 1
}
set values [dict values $latencies]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
if {$latest <= 0.0} {
    puts "clock_targets: FAIL core_clk has no built tree (largest insertion delay $latest ps)"
    exit 1
}
puts [format "clock_targets: %d core_clk sinks, insertion %.1f to %.1f ps" [dict size $latencies] $earliest $latest]
judge core_clk_insertion_ps $latest $insertion_limit max
judge core_clk_skew_ps [expr {$latest - $earliest}] $skew_limit max

# --------------------------------------------------------------------------
# Trunk balance and gate enables
# --------------------------------------------------------------------------
set gates {u_gate_ingest u_gate_filter u_gate_estimator u_gate_phase u_gate_dpll u_gate_holdover}
set arrivals {}
set worst_enable ""
foreach gate $gates {
    set clock_pin [get_pins -quiet "$gate.u_icg/CLK"]
    set enable_pin [get_pins -quiet "$gate.u_icg/ENA"]
    if {[llength $clock_pin] != 1 || [llength $enable_pin] != 1} {
        puts "clock_targets: FAIL regional gate $gate not found"
        exit 1
    }
    set arrival [latency $clock_pin]
    set slack [get_property $enable_pin slack_max]
    if {$arrival eq "" || $slack eq "" || $slack eq "INF"} {
        puts "clock_targets: FAIL $gate has no clock arrival or enable slack"
        exit 1
    }
    puts [format "clock_targets: %-18s clock arrival %7.1f ps, enable slack %7.1f ps" $gate $arrival $slack]
    lappend arrivals $arrival
    if {$worst_enable eq "" || $slack < $worst_enable} { set worst_enable $slack }
}
judge trunk_balance_ps [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $trunk_limit max
judge gate_enable_slack_ps $worst_enable 0.0 min

# --------------------------------------------------------------------------
# axi_clk to core_clk at crossing registers
# --------------------------------------------------------------------------
# Crossing registers are every register at either end of a path between
# the two clocks: the axi_clk registers, with the core_clk registers in
# their fan-in and fan-out. The spread of their arrivals bounds the skew of
# every pair among them.
set core_registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set core_registers [get_full_name [get_cells -of_objects $pin]] $pin
}
set axi_clock_pins [all_registers -clock axi_clk -edge_triggered -clock_pins]
if {[llength $axi_clock_pins] == 0} {
    puts "clock_targets: FAIL no axi_clk registers found"
    exit 1
}

proc register_of {pin} {
    if {[sta::get_object_type $pin] ne "pin"} { return "" }
    return [get_full_name [$pin instance]]
}

set crossing {}
set axi_count 0
foreach clock_pin $axi_clock_pins {
    set register [get_cells -of_objects $clock_pin]
    set name [get_full_name $register]
    set data_pins [get_pins -quiet -of_objects $register -filter "direction == input && is_clock == 0"]
    set output_pins [get_pins -quiet -of_objects $register -filter "direction == output"]
    set linked 0

    # core_clk registers that launch into this register
    foreach start [get_fanin -to $data_pins -startpoints_only -flat -trace_arcs enabled] {
        set other [register_of $start]
        if {$other eq "" || ![dict exists $core_registers $other]} continue
        dict set crossing $other [dict get $core_registers $other]
        set linked 1
    }

    # core_clk registers that capture from this register
    if {[llength $output_pins] > 0} {
        foreach end [get_fanout -from $output_pins -endpoints_only -flat -trace_arcs enabled] {
            set other [register_of $end]
            if {$other eq "" || ![dict exists $core_registers $other]} continue
            dict set crossing $other [dict get $core_registers $other]
            set linked 1
        }
    }
    if {$linked} {
        dict set crossing $name $clock_pin
        incr axi_count
    }
}
if {$axi_count == 0 || [dict size $crossing] == $axi_count} {
    puts "clock_targets: FAIL no path between axi_clk and core_clk registers found"
    exit 1
}

set latest_name ""
set earliest_name ""
dict for {name clock_pin} $crossing {
    set value [latency $clock_pin]
    if {$value eq ""} {
        puts "clock_targets: FAIL crossing register $name has no clock arrival"
        exit 1
    }
    if {$latest_name eq "" || $value > $latest} { set latest $value; set latest_name $name }
    if {$earliest_name eq "" || $value < $earliest} { set earliest $value; set earliest_name $name }
}
puts [format "clock_targets: %d crossing registers, %d on axi_clk and %d on core_clk" \
    [dict size $crossing] $axi_count [expr {[dict size $crossing] - $axi_count}]]
puts [format "clock_targets: earliest %.1f ps at %s" $earliest $earliest_name]
puts [format "clock_targets: latest %.1f ps at %s" $latest $latest_name]
judge axi_core_skew_ps [expr {$latest - $earliest}] $crossing_limit max

if {$failures > 0} {
    puts "clock_targets: FAIL $failures targets missed"
    exit 1
}
puts "clock_targets: PASS"
exit 0
