# ==========================================================================
# handoff_sta.tcl  One timing session on the hand-off views
# ==========================================================================
# Reads the netlist with its parasitics, or a wrapper round the Liberty
# model, with one hand-off SDC, and writes tab-separated records for
# handoff_check.py. A record file without "end" means the session failed.

set out [open $::env(CHECK_OUT) w]
proc record {args} { puts $::out [join $args \t]; flush $::out }

# Libraries
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

# Design
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} { read_spef $::env(CHECK_SPEF) }
read_sdc $::env(CHECK_SDC)

# Port loads set by the SDC are timed only once the parasitics are read
# again.
if {$::env(CHECK_SPEF) ne ""} { read_spef $::env(CHECK_SPEF) }

# --------------------------------------------------------------------------
# Worst slack
# --------------------------------------------------------------------------
foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 4]
    if {![regexp {worst slack \S+ (-?[0-9.]+|INF)} $text -> slack]} { error "no worst $side slack in: $text" }
    record worst $side $slack
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------
# The timer lists every endpoint without a clocked check. An endpoint that a
# set_max_delay bounds is timed all the same, so it is struck off the list
# when a constrained late path reaches it.
with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints]
set listed 0
set unconstrained 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    incr listed
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { error "unconstrained endpoint $name not found" }
    if {[llength [find_timing_paths -to $object -path_delay max]]} continue
    record unconstrained $name
    incr unconstrained
}
set reported 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> reported
if {$reported != $listed} { error "check_setup names $listed of $reported unconstrained endpoints" }
record endpoints $listed $unconstrained

# --------------------------------------------------------------------------
# Port slacks
# --------------------------------------------------------------------------
# A port whose net reaches no cell, such as an ignored address bit, shows
# a slack that belongs to no path. Its pin count, the port included, is 1.
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
        set pins [llength [get_fanout -from $port -flat -pin_levels 1]]
    } else {
        set pins [llength [get_fanin -to $port -flat -pin_levels 1]]
    }
    record port [get_full_name $port] [get_property $port direction] $pins \
        [get_property $port slack_max] [get_property $port slack_min]
}
record end
close $out
