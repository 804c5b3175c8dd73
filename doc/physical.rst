.. ==========================================================================
.. physical.rst  Floorplan, pins, power grid and reserved tracks of pte
.. ==========================================================================

============================
Milkwort-PTE physical design
============================

1. Floorplan
============

pte is a flat ASAP7 block with 20 SRAM macros. The outline is a rectangle
of aspect ratio 1.3, wider than tall, and the standard cells fill 52% of the
core area outside the macros. The floorplan script (``flow/floorplan.tcl``)
sets the outline, places the macros, taps,
regional clock gates and pins. It finds every object by master or instance
name. The chip's M7 tracks are reserved once the power grid is built.

1.1 Outline
-----------

The core area A is derived from the netlist as follows.

=====================  ===========================================================
Term                   Value
=====================  ===========================================================
Cell area C            standard cells of the synthesized netlist, each flip-flop
                       counted at the area of its scan twin (SDFH for DFFHQN)
Hold buffer area B     5 BUFx2 (0.0729 um2 each) for every signal input of the
                       20 macros (1,524 inputs)
Macro area M           7,387.2 um2
Core area A            (C + B) / 0.52 + M
Core margin            2.16 um on each side (8 rows, 40 sites)
Die                    width = 1.3 x height, (width - 4.32)(height - 4.32) = A
=====================  ===========================================================

The core height is rounded up to whole rows (0.27 um) and the width to
whole sites (0.054 um). The outline was fixed at RTL freeze to the figures
below, which the rule gives the frozen netlist (C = 10,964.4 um2, with
ICGx3 leaf clock gates). The floorplan script keeps them for every later
netlist and reports the utilization they give.

=====================  ==============================
Figure                 Value
=====================  ==============================
Die                    201.150 x 154.710 um
Core                   196.830 x 150.390 um
Die area               31,119.9 um2
Core area              29,601.3 um2
Utilization            51.9% outside the macros
=====================  ==============================

The hold buffer term B stands for 7,620 BUFx2. Release 1.0's layout (run
r15) held 7,563 hold buffers, of which 955 were at the macro inputs and
6,091 on scan paths, so the term matched the count but not its cause
(``runs/hold-trials.rst``). Release 1.1's layout (run r17) holds 2,082, of
which 1,360 are at the macro inputs and 209 on scan paths, and the outline
keeps the room of the rest.

1.2 Macros
----------

The masters are listed below. Every pin lies on the left edge in the R0
orientation, on M4, so the mirrored orientation MY puts the pins on the
east edge.

==================  =====  ================  ===============================
Master              Count  Size (um)         Instances
==================  =====  ================  ===============================
fakeram7_128x64     16     16.72 x 21.60     ``g_window[i].u_window.u_sram.u_macro``
fakeregfile_32x46   2      6.08 x 16.80      ``u_estimator.u_state_offset.u_macro``,
                                             ``u_estimator.u_state_freq.u_macro``
fakeram_256x64      2      16.72 x 42.00     ``u_holdover.u_store_low.u_macro``,
                                             ``u_holdover.u_store_high.u_macro``
==================  =====  ================  ===============================

The arrangement follows the data flow, from the timestamp pins on the north
edge through the windows and the estimator to the synthesizer pins on the
east edge. The places are given below.

=================  ==========================================  ===========================
Area               Place                                       Orientation
=================  ==========================================  ===========================
Windows 0 to 3     west column, flush with the west and north  MY, pins east
                   core edges, window 0 southmost
Windows 4 to 7     second column, east of a channel            R0, pins west
Windows 8 to 11    east column, flush with the east and north  R0, pins west
                   core edges
Windows 12 to 15   second column, west of a channel            MY, pins east
Estimator state    back to back at the centre of the core      offset R0, freq MY
Holdover store     face to face on the south edge, west of     low MY, high R0
                   the clock pins, with rows between them
=================  ==========================================  ===========================

The four windows of a column stand two rows (0.54 um) apart, because the
lowest pin of a window that sits directly on another cannot be routed
within M4 spacing. Each window channel is at least 24 um wide. It is widened where the eight
windows' own cells and hold buffers, at 52%, need more than 24 um over the
column's 86.4 um height. The holdover channel and the rows at the estimator
pins are at least 14 um wide, because the flow places no tap in a shorter
row piece. The remaining area holds the logic in the order of the data
flow: ingest under the north pins, the AXI slave and register region in the
south west, and the DPLL bank, line phase and synthesizer link in the south
east. Placement is not fenced.

1.3 Keep-outs and taps
----------------------

Every macro has a keep-out of 2 um on each side, in which the rows are cut.
tapcell places a tap every 25 um in each row and an end cap at each row
end, and the script adds a tap at both ends of any row piece that is left
without one. Every cell is therefore within 30 um of a tap.

1.4 Regional clock gates
------------------------

The six regional gates (``u_gate_ingest`` to ``u_gate_holdover``, ICG cell
``u_icg``) are placed side by side in one row at the trunk hub, just south
of the estimator state at the centre of the die, so their clock pins lie
within a few microns of each other.

2. Pins
=======

Each interface keeps to one edge, in bit order from the west or south end
of the edge. Pins on the north and south edges are on M5, and those on the
east and west edges on M4, on the layers' tracks. The pin order file
(``flow/pins.csv``) holds every signal pin with its interface, edge, layer,
order along the edge and offset from its west or south end, and the
floorplan script places the pins from it. A pin that the file and the
netlist do not share stops the floorplan.

================  =====  =========================================================
Interface         Edge   Span
================  =====  =========================================================
Timestamp link    north  between the two window pairs
AXI4-Lite, irq    west   south of the west window pair
Synthesizer link  east   south of the east window pair
Clocks            south  core_clk and axi_clk within 2 um of the middle
Resets and test   south  west of the clocks: core_rst_n, axi_rst_n, test_mode,
                         scan_en, scan_in[0] to scan_in[15]
Scan outputs      south  east of the clocks: scan_out[0] to scan_out[15]
================  =====  =========================================================

3. Routing layers and reserved tracks
=====================================

Signals route on M2 to M7. M8 and M9 carry power only. M7 tracks lie every
64 nm from x = 16 nm. Every third M7 track, counted from the die's west edge
(tracks 0, 3, 6 and so on, at x = 16 nm + k x 192 nm), carries the chip's
time-of-day and pulse-per-second wiring. Each of these tracks is covered by
an M7 routing obstruction one wire wide (32 nm) over the whole die height,
and no shape of the block lies within one wire spacing (32 nm) of it.

4. Power grid
=============

The grid of ``flow/pdn.tcl`` is listed below. VDD and VSS alternate on every
layer.

=====  ==========  ===========  ==========  =====================================
Layer  Direction   Width (um)   Pitch (um)  Use
=====  ==========  ===========  ==========  =====================================
M1     horizontal  0.018        0.54        rails on the cell rows
M2     horizontal  0.018        0.54        rails over M1
M5     vertical    0.12         5.4         straps, also over the SRAMs
M5     vertical    0.12         1.08        straps over the register files
M6     horizontal  0.288        5.4         straps
M7     vertical    0.032        0.768       via columns on tracks 1 and 2 of a
                                            group of three
M8     horizontal  1.6          10.8        mesh
M9     vertical    1.6          21.6        mesh, block supply pins
=====  ==========  ===========  ==========  =====================================

M7 carries no strap. A wire wider than 32 nm needs 72 nm of spacing, which
does not fit between two reserved tracks, so the stack from M6 to M8 passes
M7 on single minimum-width wires centred on VDD's track 1 and VSS's track 2
of every fourth group of three tracks. These take 2 of every 12 M7 tracks
and leave 6 to signals. The reserved-track obstructions are made after the
grid (``flow/reserved_tracks.tcl``), because the grid generator drops a
strap that lies at exactly minimum spacing from an obstruction. Via arrays
use a cut pitch of 0.078 um between M6, M7 and M8 and 0.114 um between M8
and M9. The SRAMs' M4 supply bars connect to the M5 straps that pass over
them. A register file (fakeregfile_32x46) is only 6.08 um wide, so it has a
macro grid of its own, whose M5 straps are five times as dense and connect
to M6.

5. Scan
=======

After the floorplan, every DFFHQN and DFFLQN is replaced by the SDFH or
SDFL of the same drive and flavour, under the same name, with SE on
scan_en (``flow/scan_swap.tcl``). Clock gates that synthesis inferred get
scan_en on their test enable. Flops with an asynchronous clear stay out of
the chains. After the first global placement ``flow/scan_stitch.tcl``
builds 16 chains. Each clock gets one chain at least, and the others are
shared out by flop count. A clock's flops are cut into vertical strips, one
per chain, and each strip is walked north and south in bands of 10 um. No
chain mixes clocks, and no chain ends on the first stage of a synchronizer.
The chains are numbered core_clk first, then axi_clk, ts_clk and syn_clk.

A hop between two flops of one leaf clock net sees almost no skew, while a
hop between leaves can see tens of picoseconds, which hold repair then
pays for. Once the clock tree is built, ``flow/scan_order.tcl`` therefore
walks each clock's flops again, depth first through the tree: the flops of
one leaf net in a row, along a Hilbert curve, then the leaves of the
nearest branch, the branches of each net taken in the order of their
centres along the curve. The chains are cut from this walk by flop count,
with the same split between clocks and the same rule at their ends, and
stitched again before the repair after the tree. Buffers that placement had
put on the old scan nets are removed. Nothing is placed or moved, so the
tree is the same whichever order the chains take (``runs/t17.rst``). On the
release layout (run r17) the walk cut the hops between leaf nets from 9,545 of
15,921 to 1,087, and 409 of those join two leaves fed by one net.

6. Clock tree
=============

6.1 Trunk
---------

The core_clk trunk is built by ``flow/cts.tcl`` before the tree builder
runs. A root buffer at the core_clk pin drives a wire north to a hub
buffer one row south of the six regional gates, which are placed in one
row just south of the estimator state. The hub buffer drives the six gate
clock pins and the branch buffer of the ungated register region, all
within a few microns. The trunk cells are listed below.

========================  ===========  ==========================================
Instance                  Cell         Place
========================  ===========  ==========================================
core_clk_trunk_root       BUFx12f, L   first row, above the core_clk pin
core_clk_trunk_hub        BUFx12f, L   one row south of the regional gates
core_clk_ungated_branch   BUFx12f, L   two rows south of the regional gates
u_gate_*.u_icg            ICGx2, L     the hub row, side by side
========================  ===========  ==========================================

6.2 Tree
--------

The trunk cells and nets are dont_touch, so the tree builder gets seven
core_clk branches: the six regional gates' outputs and the ungated region.
It uses LVT buffers only and estimates clock wires with the resistance and
capacitance of M5. axi_clk, ts_clk and syn_clk get trees of their own from
their pins. The builder's settings and the reasons for them are listed
below.

=========================  ==========  ===============================================
Setting                    Value       Reason
=========================  ==========  ===============================================
Skew bound                 65 ps       The builder keeps about 50 ps back for
                                       legalizing and routing; under a bound below
                                       that (30 ps up to release 1.4) it balanced to
                                       the last picosecond and spent 323 more tree
                                       cells and 1.2 mW on release 1.5's placement
                                       (``runs/t21.rst``); 60 ps at release 1.0 gave
                                       more skew (``runs/t7.rst``)
Slew aim at the registers  70 ps, SS   sign-off allows 60 ps at TT; the builder's own
                                       aim of 37.5 ps took about twice the tree cells,
                                       and the tree held most of the cells' full-load
                                       power (``runs/t4.rst``, ``runs/t16.rst``)
=========================  ==========  ===============================================

With a slow edge allowed, most leaf clock gates drive their registers
without a buffer. The builder balances each branch on its own, and which
tree it makes changes with small changes of its inputs: run r14's placement,
which differed from r13's by at most 2.7 um, gave a tree with 86 ps of skew
among its registers (``runs/tree-cause.rst``). The steps after it are
therefore fixed by rule rather than left to the builder's result, and the
tree stage is judged by ``make clock-tree``, which read sign-off's skew to
within 4 ps on r13's and r14's trees.

6.3 SRAM clocks
---------------

The SRAM clock pins are taken off their nets before the tree is built,
because the builder would give the macros a tree of their own and clock
them ahead of their flops. Afterwards each macro gets a BUFx12f (L) of
its own beside its clock pins, fed from a net of the register tree
(``flow/cts_repair.tcl``). A macro clock pin loads 25 fF, as much as some
fifty flops, and the buffer keeps that load off the leaves that the tree
builder sized for the registers alone. The net is found from the leaf
buffer nearest the pins, below the macro's own regional gate. The buffer
starts one level above that leaf's input net and moves a level up or down
until, at SS on the tree stage's estimate, the macro is clocked 0 to 45 ps
ahead of the mean of that leaf's registers and no more than 50 ps ahead of
the latest core_clk register, as far as the levels allow. A lead eases the
macros' input hold of 50 ps and their read paths, and costs their write
paths. A tree level is worth about 35 ps, so the window is wider than a
level, and the 50 ps cap leaves 30 ps of the skew limit to the step from
estimate to extraction. The lowest level is the net that feeds the leaf's
buffer. In r17 ten window SRAMs stopped there with the cap still missed,
and ``g_window[12]`` came 70.2 ps ahead of the latest register at
sign-off, at the early end of the tree; the registers alone span 63.2 ps.
In r14 a fixed level had put the window SRAMs 46 to 56 ps ahead. In
release 1.3's run r18 they came 18.9 to 36.4 ps ahead of their region's
mean at sign-off, and the earliest, ``g_window[12]`` at 227.1 ps, 50.1 ps
ahead of the latest register and 7.5 ps after the first (integration
notes, section 3.2).

6.4 Branch balance
------------------

``flow/cts_repair.tcl`` then pads each of the seven core_clk branches with
BUFx12f delay buffers at its root, towards the latest of the seven register
means at SS, and the axi_clk tree towards the ungated region, which holds
the crossing registers. Padding stops when a further buffer would
overshoot by more than the miss it cures, or would make the branch's latest
register later than the tree's latest. Padding towards the mean of the
seven left the latest branch where it was (``runs/t14.rst``), and padding
by the mean without the cap once put a slow leaf gate at the late end
(``runs/tree-cause.rst``). The constraints are read again with the tree in
place, so that the port budgets count from the mean clock arrival, the
scan chains are walked again (section 5), and timing is repaired at SS and
FF. ``make clock-report`` prints the arrival at each trunk pin, the register
arrivals of each region and the SRAM clock pins against their region.

The own clock check (``scripts/clock_targets.tcl``) takes the axi_clk to
core_clk skew over every crossing register: each axi_clk register with a
path to or from core_clk, found by fan-in and fan-out, and the core_clk
registers at the other end of those paths, launching and capturing alike.
In run r22 these are 174 registers, 87 on each clock.

The measured arrival at each tap of the trunk, at SS with the sign-off
parasitics of run r17 (``scripts/clock_targets.tcl``), is listed below
with the setup slack of each regional gate's enable.

===========================  ===============  ====================
Tap                          Arrival (ps)     Enable slack (ps)
===========================  ===============  ====================
u_gate_ingest.u_icg/CLK      58.3             +642.2
u_gate_filter.u_icg/CLK      58.1             +597.8
u_gate_estimator.u_icg/CLK   58.0             +534.0
u_gate_phase.u_icg/CLK       57.5             +606.8
u_gate_dpll.u_icg/CLK        57.7             +604.9
u_gate_holdover.u_icg/CLK    57.8             +559.8
===========================  ===============  ====================

On release 1.3's run r18 the six taps arrive at 56.3 to 56.9 ps, within
0.7 ps of each other, and the worst enable slack is +615.5 ps
(``u_gate_holdover``); the tree stage padded the branches with 0 to 2
delay buffers and axi_clk with 6.

6.5 Hold repair margins
-----------------------

Hold is repaired three times: after the tree, on placement estimates, after
global routing, on the router's estimate, and in the ECO, on the routed
database's own extraction. Each repair leaves every endpoint a margin above
zero by its own estimate, to cover how much better that estimate reads than
sign-off. ``make hold-margins`` measures that. It times every hold endpoint
as each stage saw it (the stage's database, parasitics, corners and
constraints) and as sign-off sees it, and takes d, the stage's slack less
sign-off's, on the same endpoints. Endpoints whose sign-off path runs
through a cell that a later stage added or resized are left out, since a
later repair, not the estimate, moved them. A stage's margin is the largest
d over the endpoints within 40 ps of zero, worst corner against worst
corner, rounded up to a whole picosecond. A percentile would leave its tail
to sign-off, because no stage repairs functional hold after global routing,
nor shift hold after the ECO. Sign-off's own hold uncertainty of 8 ps, its
derates and the 10% on the SRAM views are the same on both sides.

The table below gives d for each stage on r15, which had the hand-set
margins, on r16, the first layout repaired with the derived ones, on the
release run r17 and on release 1.3's run r18. The last column gives the
margin that the run was repaired with, and the one derived from it where
that differs. From r18 on, the sign-off side is timed one corner a
session, as the sign-off command times it: with the three corners loaded
in one session, r18's FF hold slacks differed from the sign-off run's by
up to 3.07 ps on endpoints near 40 ps, which the target's own comparison
with the sign-off run refused, and by 0.001 ps with FF alone. r15 to r17
were timed with the three corners in one session.

=============  =====  =======  =======  =======  =======  =======  ==========
Stage          Mode   Run      Count    Median   P99      Max      Margin
=============  =====  =======  =======  =======  =======  =======  ==========
After tree     func   r15      19,648   +0.5     +4.3     +12.7    20 to 13
                      r16      19,090   +0.5     +4.3     +14.7    13 to 15
                      r17      19,359   +0.6     +4.3     +11.2    15 to 12
                      r18      22,713   +0.5     +4.4     +24.4    15 to 25
                      r20      19,336   +0.7     +5.0     +16.6    15 to 17
Global route   func   r15      21,012   +0.5     +4.7     +11.8    20 to 12
                      r16      19,886   +0.5     +4.0     +10.8    12 to 11
                      r17      20,016   +0.6     +5.4     +11.4    12
                      r18      23,392   +0.5     +4.3     +12.2    12 to 13
                      r20      20,258   +0.7     +4.4     +10.4    12 to 11
ECO            shift  r15      21,078   +0.5     +2.6     +5.1     5 to 6
                      r16      20,357   +0.6     +2.7     +4.9     6 to 5
                      r17      20,363   +0.6     +2.8     +5.7     6
                      r18      23,596   +0.5     +2.4     +5.2     6
                      r20      20,334   +0.7     +2.9     +4.5     6 to 5
=============  =====  =======  =======  =======  =======  =======  ==========

The flow takes the larger of r15's and r16's: 15 ps after the tree, 12 ps
after global routing and 6 ps in the ECO (``flow/hold_margins.mk``). The most
optimistic endpoints were the estimator register files' write inputs after
the tree, where the estimate read the launch clock about 7 ps late and the
wire into the macro pin about 8 ps slow, and scan hops out of the filter
windows after global routing, whose capture clock the router's estimate
put 15 ps later than sign-off in every window. On the release run r17
every stage's largest d lay within the margin it was repaired with.

On r18 the counts are larger, since each sign-off corner now counts its
own endpoints below 40 ps, and the rule gives 25 ps after the tree and
13 ps after global routing. The tree stage's largest d, 24.4 ps, is a scan
hop into window 12 (``g_window[12].u_window.min_sample[29]$_DFFE_PP_/SI``)
whose launch clock the tree stage's estimate put 26 ps later than
sign-off. Scan hops are repaired again in shift mode in the ECO, whose
largest d is 5.2 ps, within its 6 ps. Over the functional endpoints alone
the tree stage's largest d is 14.9 ps at an SRAM input and 10.6 ps at a
register, within 15 ps. After global routing the largest d, 12.2 ps at
``u_estimator.gain_product[6]$_DFF_P_/D``, lies 0.2 ps over the 12 ps
margin, and that endpoint keeps +20.8 ps at sign-off. The flow keeps
15, 12 and 6 ps for release 1.3, whose layout signed off with them; a
later layout should take 13 ps after global routing, and a tree-stage
margin for functional endpoints alone would stay at 15 ps.

Release 1.5's run r20 is the fifth data point, with RVT flops, whose
slower clock-to-output eases hold, and a tree built to a skew bound of
65 ps. The rule gives 17 ps after the tree, 11 ps after global routing and
5 ps in the ECO. The tree stage's largest d, 16.6 ps, lies 1.6 ps over its
15 ps on a path from an AXI input port (``u_axi_slave.request_data[16]``,
+15.0 ps at sign-off), whose launch the port budget sets, and the next
is 15.5 ps at an SRAM input; global routing and the ECO stay within their
margins, and r20's worst sign-off hold is +13.2 ps. The flow keeps 15, 12
and 6 ps: the two stages after the tree cover their largest d, and the
ones over lie where global routing repairs hold again.

7. Checks
=========

``scripts/check_floorplan.py`` holds the placed DEF and the flow settings to
the rules above: aspect ratio, utilization outside the macros (at most 60%
at placement), keep-outs, channel and pin-row widths, the pin edge of each
interface and its bit order, macro orientation, 16 stitched chains with no
flop left unscanned, routing layers up to M7, and the obstruction and the
clearance of every reserved M7 track. It exits 1 on any miss or when it
cannot read its inputs.

``scripts/pin_order.py check`` holds the pins of a DEF or of the abstract
LEF to the pin order file: edge, layer, order along the edge and offset,
for every signal pin, with none missing or added. It runs on the placed
DEF, the final DEF and the hand-off views, and exits 1 on any miss or when
it cannot read its inputs.

8. Hand-off views
=================

``make handoff`` writes the views of the signed-off layout into
``build/pte/handoff``: release 1.3's from its own commits, and release
1.2's into ``build/release_1.2/handoff`` from release 1.2's commits. It reads the
release's final database and the sign-off run's parasitics as they stand
and never starts the layout, so a missing input fails it. The files are
listed below.

=========================  ======================================================
File                       Contents
=========================  ======================================================
pte.odb                    routed database of the flow's last stage
pte.def                    final DEF, with the reserved-track obstructions
pte.gds                    merged GDS
pte.lef                    abstract, with the pins of the pin order file and
                           M7 obstructions that leave the reserved tracks open
pte_func_SS.lib and so on  Liberty timing models of func and shift at SS, TT
                           and FF, each written in a session of its own
pte.v                      netlist without taps, fillers and decaps
pte.spef                   sign-off parasitics, which are the same at every corner
pins.csv                   pin order file
pte_func_SS.sdc and so on  stand-alone constraints of func and shift at SS, TT
                           and FF
=========================  ======================================================

8.1 Constraints
---------------

The constraints of ``constraints/`` count each port budget from the clock
arrival at a reference register, which the sign-off command's SDC procedure
``at_mean_arrival`` names in a session that holds the routed block. The
timer then counts a ``-max`` delay from that register's late arrival and a
``-min`` delay from its early one, on inputs and outputs alike. The
hand-off constraints are written in such a session on the signed-off
database, one file for each mode and corner, with the arrival added into
every input delay and taken off every output delay. They name no pin inside
the block and call no procedure, so they read into a plain timing session.
Because the reference arrival differs from corner to corner, each corner
has its own file, and its header lists the reference registers and their
arrivals.

8.2 Timing models
-----------------

Each mode and corner has a model of its own, written in a session of its
own from the hand-off constraints of that mode and corner, and its library
is named after its file (``pte_shift_TT`` in ``pte_shift_TT.lib``). The
driving cells are left out, because a driving cell would be counted into
every arc of its port and the top adds its own driver. The clock-to-output
arcs carry no derate, so the top's derates reach them as they reach any
cell. The setup and hold arcs hold the block's derates. The model leaves
out path exceptions with ``-through`` or ``-to``, and it takes no port
delay into its arcs, so a budget in the writing session would change
none of them.

Unless told otherwise, the layout tool takes the inputs of a gate that
carry one signal as switching together, which shortens their early delays
and lengthens their late ones. The sign-off timer takes each input alone,
so the session turns this off before it writes the models. The setting
belongs to the layout tool and lies in ``tools/``, and make names it in
``HANDOFF_TIMER_TCL``. The session stops when the variable is not set.

The constraints time the four reset pins (core_rst_n, axi_rst_n, ts_rst_n
and syn_rst_n) and the test pins as listed below.

=================================  ============================  ============================
Ports                              func                          shift
=================================  ============================  ============================
Reset pins                         1,000 ps bound                4,000 ps bound
scan_in[15:0], scan_out[15:0]      1,000 ps bound                1,000 ps budget against the
                                                                 chain's clock
scan_en, test_mode                 held at 0                     held at 1
=================================  ============================  ============================

A bound is a ``set_max_delay -ignore_clock_latency`` with no hold check,
so it counts from the pin to the register, or from the register's clock
pin to the output, without the clock's insertion delay. A model refers
every check and every clock-to-output delay to its clock pin, with the
insertion delay inside the arc, so the same bound put on such an arc at
the top misses by that delay. In the hand-off check of r15, release
1.0's model (func, SS), written without the step below, was 75 to 243 ps
optimistic at the reset and scan inputs and 93 to 283 ps pessimistic at
scan_out.

The session therefore writes a second model after setting a clock latency
of 0 on every register clock pin, and the bounded ports of the mode take
their groups from it, with its table templates renamed. A latency on a pin
makes the pin ideal but keeps the slew that the tree gives it, so each
setup arc of a bounded input holds the path from the pin and the
register's own check, and each clock-to-output arc of scan_out the path
from the register's clock pin. Timed with the hand-off constraints, these
arcs give the block's own slack at the bound, and every other port keeps
the arcs of the first model unchanged. Against a clocked budget at the
top, the bounded arcs are pessimistic by the insertion delay at the
inputs and optimistic by it at scan_out. Both models of a session are
kept in the release's ``handoff_work`` folder.

No mode of the constraints times scan_en and test_mode, because each
holds them by case analysis. Neither model has an arc at them, so they
must be static while a mode lasts.

8.3 Check
---------

``make handoff`` ends with ``make handoff-check``. The pin order check
holds the DEF and the abstract to the pin order file, and
``scripts/m7_tracks.py --lef`` holds the DEF's wires and the abstract's M7
obstructions clear of the reserved tracks (section 3).
``scripts/handoff_check.py`` then times the hand-off netlist with its
parasitics in a fresh OpenSTA session for each mode and corner, and each
mode's model in a wrapper of the same ports with the hand-off constraints
of that mode and corner. It fails on any of the misses below, on a missing
view, on a model whose library is not named after its file, on a hand-off
SDC that calls a procedure or names a reference pin, and when it cannot
run.

==================================  ==============================================
Figure                              Bound
==================================  ==============================================
Unconstrained endpoints             none; an endpoint without a clocked check
                                    counts as timed where a set_max_delay bounds it
Worst setup and hold slack          within 1.0 ps of the sign-off run's figures
Worst output setup and hold slack   within 2.0 ps of the sign-off run's items
Model port slack                    from 15.0 ps below to 3.0 ps above the
                                    netlist's, for every port with a budget or
                                    a bound, in both modes
Model arcs                          at every reset pin, scan_in and scan_out,
                                    each with a budget or a bound in the mode;
                                    none at scan_en and test_mode, which the
                                    mode must hold by case analysis
==================================  ==============================================

The output bound is looser because the session that writes the hand-off
constraints picks each reference register afresh, and its pick can be a
neighbour of the sign-off run's.

The check passed on the hand-off views of r17's database, with the worst
slacks below (ps), and on those of release 1.3's run r18, with the
models' port slacks from 3.13 ps below to 2.38 ps above the netlist's. Every worst slack of the netlist session matched the
sign-off run's within 0.003 ps. The worst output slacks differed by up to
0.67 ps (output hold at TT, syn_ctrl_data[34]).

=============  ==============  ==============  ==============  ==============
Mode, corner   Setup, r17      Setup, check    Hold, r17       Hold, check
=============  ==============  ==============  ==============  ==============
func, SS       46.265          46.264          31.342          31.342
func, TT       310.257         310.257         19.491          19.491
func, FF       399.126         399.126         12.267          12.264
shift, SS      633.004         633.004         31.342          31.342
shift, TT      759.537         759.537         19.491          19.491
shift, FF      827.750         827.750         12.267          12.264
=============  ==============  ==============  ==============  ==============

8.4 Model accuracy
------------------

The model's port slack less the netlist's on r17's database is listed
below (ps). The release column holds the models handed off with release
1.1, which were written with the layout tool's joint switching on. The
other column holds models written from the same database and constraints
with it off (section 8.2). Each of the 320 ports with a budget gives a
setup and a hold slack. The reset and scan pins give a setup slack each
under a bound, and a scan pin gives both under its shift budget. A
negative figure is pessimistic.

=============  ======  ===============  ===============  ======  ===============  ===============
Mode, corner   All     All ports,       All ports,       Reset   Reset and scan,  Reset and scan,
               slacks  release 1.1      switching off    and     release 1.1      switching off
                                                         scan
=============  ======  ===============  ===============  ======  ===============  ===============
func, SS       676     -13.53 to +2.05  -3.02 to +2.05   36      -5.33 to +0.47   -0.53 to +1.15
func, TT       676     -8.58 to +2.08   -3.10 to +2.08   36      -3.55 to +0.28   -0.53 to +0.42
func, FF       676     -8.61 to +1.82   -2.61 to +1.82   36      -3.01 to +0.26   -0.40 to +0.26
shift, SS      708     -13.53 to +2.05  -3.02 to +2.05   68      -7.47 to +1.92   -2.62 to +1.92
shift, TT      708     -9.19 to +2.08   -3.10 to +2.08   68      -6.17 to +1.96   -2.73 to +1.96
shift, FF      708     -8.61 to +1.82   -2.61 to +1.82   68      -5.32 to +1.74   -2.33 to +1.74
=============  ======  ===============  ===============  ======  ===============  ===============

Joint switching made 19 port slacks more than 1 ps pessimistic in some
mode and corner, by up to 12.8 ps, and it made none optimistic. The worst
was the hold of ts_rec_valid, 13.53 ps below the netlist's at SS in both
modes. Its worst hold path in the block runs through the AO32 gate
``_104197_`` (B2 to Y) to ``u_ts_link.u_fifo.write_gray[3]``. The layout
tool took the early delay of the neighbouring gate ``_104194_`` (A2 to Y)
as 22.1 ps, against 36.1 ps in the sign-off timer, and so wrote the fall
hold arc of the port from the path to ``write_gray[0]``. At zero slew on
ts_clk and ts_rec_valid that arc read 29.38 ps, where the block's own
worst path gives 17.67 ps. With joint switching off it reads 17.66 ps.
The setup of s_axi_wdata in shift mode (up to 13.31 ps at SS), the hold
of syn_phase_valid, s_axi_arvalid, s_axi_rready and s_axi_bready, and the
bounds of the reset pins moved the same way.

The differences that remain are listed below by port direction and check,
over both modes and the three corners (ps).

=========  =====  ================  ==================================
Ports      Check  Model less        Largest at
                  netlist
=========  =====  ================  ==================================
Inputs     setup  -1.69 to +2.04    s_axi_awaddr[5], syn_phase_slot[2]
Inputs     hold   -2.73 to +1.48    scan_in[15], s_axi_awaddr[5]
Outputs    setup  -3.10 to +0.47    syn_ctrl_data[21], scan_out[14]
Outputs    hold   -1.58 to +2.08    scan_out[10], syn_ctrl_data[19]
=========  =====  ================  ==================================

Most of them come from the format. A Liberty pin is a single capacitance,
and every arc starts from a ramp at the pin. At the top the driver of an
input sees that capacitance alone, while in the block it drives the wire
to the first cell, so behind a pin with a long port wire the model's edge
comes later than the netlist's. The model's clock reaches the registers
2.34 ps late from ts_clk and 2.23 ps late from syn_clk (SS), which makes
outputs pessimistic at setup and optimistic at hold, and inputs the
reverse. The data edge of s_axi_awaddr[5], whose pin carries 5.9 fF of
port wire, comes 1.64 ps late (TT), which makes that input optimistic at
hold and pessimistic at setup.

The bounded setup of axi_rst_n is up to 1.15 ps optimistic for another
reason. Where case analysis disables some of a gate's conditional arcs,
the layout tool takes the output slew of the arc in use and the sign-off
timer a worse one. The slew into the register behind ``_093032_`` is then
19.3 ps in place of 23.6 ps, and the register's setup time 1.3 ps
shorter. Interpolation in the model's tables added no more than 0.4 ps at
the four ports traced (ts_rec_valid, syn_ctrl_data[14], s_axi_awaddr[5]
and axi_rst_n).

8.5 Runs on bad inputs
----------------------

Each run below took its own copy of r17's hand-off views as released and
changed one view in it, or two in the run without the reset and scan arcs.
It timed the SS corner alone (``--corners SS``), and the checks that need
no timing covered every mode and corner. The pin runs are of
``scripts/pin_order.py check``, the first step of ``make handoff-check``.
Every run exited 1, with the failing lines listed.

=========================================  ==================  ==================================================
Bad input                                  View                Failing lines
=========================================  ==================  ==================================================
Hold arc of ts_rec_valid raised by 20 ps   func SS model       ts_rec_valid hold slack -33.53 ps off the
                                                               netlist's
Setup arc of s_axi_wdata[0] down 10 ps     func SS model       s_axi_wdata[0] setup slack +9.64 ps off the
                                                               netlist's
Hold arc of ts_rec_valid taken out         func SS model       ts_rec_valid hold is timed in one session only
core_rst_n and scan_out[3] without arcs    func SS model       no arc at either pin, core_rst_n setup
                                                               +429.39 ps off the netlist's, scan_out[3] setup
                                                               timed in one session only
ts_rst_n and scan_in[5] without arcs       shift SS model      no arc at either pin, ts_rst_n setup +137.43 ps
                                           (same run)          off the netlist's, scan_in[5] setup and hold
                                                               timed in one session only
Shift models taken out                     all corners         hand-off views missing: pte_shift_SS.lib
                                                               pte_shift_TT.lib pte_shift_FF.lib
syn_clk taken out                          func SS             886 unconstrained endpoints, output hold
                                           constraints         133.063 ps at s_axi_rdata[0] against
                                                               111.220 ps, syn_rst_n setup +4.19 ps off the
                                                               netlist's
ts_rec_valid moved by 0.144 um             abstract            pin ts_rec_valid at 64.140 um, not 63.996
ts_rec_valid put on M4                     pin order file      pin ts_rec_valid on M5, not M4 (DEF and
                                                               abstract)
One delay with -reference_pin              shift TT            pte_shift_TT.sdc does not stand alone
                                           constraints
Flow's own parasitics for sign-off's       parasitics          worst setup 39.161 ps against 46.265 ps (func)
                                                               and 628.005 against 633.004 ps (shift), output
                                                               setup 12.0 and 10.0 ps low, 359 model port
                                                               slacks off the netlist's
Hold uncertainty of core_clk 10 ps         func SS             worst hold 29.342 ps against 31.342 ps
                                           constraints
Case analysis of scan_en taken out         func SS             scan_en is not held by case analysis, 16,649
                                           constraints         unconstrained endpoints
Arcs of s_axi_wvalid copied to scan_en     shift SS model      scan_en, which the mode holds, has 2 arcs
scan_in[7] taken out of the bound          func SS             scan_in[7] has neither a budget nor a bound,
                                           constraints         1 unconstrained endpoint
pte_func_TT.lib as pte_func_SS.lib         func SS model       pte_func_SS.lib is not the library pte_func_SS
hold_slack_shift_FF_ns taken out           sign-off record     no figure hold_slack_shift_FF_ns
No timer on the search path                none                neither sta nor openroad is installed
Netlist cut in half                        netlist             session netlist_func_SS stopped (exit 1)
=========================================  ==================  ==================================================

9. Spare cells
==============

From release 1.3 the placement carries groups of spare cells, so that a
later fix can be made in the metal layers alone, with every base layer as
released.

9.1 Group
---------

A group holds the cells below, in two adjacent rows, 4.16 um wide.
Release 1.2's change, mapped onto these masters, took one each of NAND2,
NOR2, AOI21, OAI21 and INV and one flop, and a group holds such a change
twice over. Every cell is of the LVT flavour. From release 1.5 the group
holds the flops' clock gate as well (section 10.2).

==========  ==========  =====  ============  =========================================
Cell        Master      Count  Area (um2)    Connections
==========  ==========  =====  ============  =========================================
flop0/1     SDFHx1      2      0.729         D tied low, CLK on the group's gated
                                             clock spare_GG_clock, SE on scan_en,
                                             SI and QN in a scan chain
clkgate     ICGx1       1      0.262         CLK on the nearest core_clk register's
                                             regional net, ENA on the core reset,
                                             SE on test_mode, GCLK to the flops
inv0/1      INVx1       2      0.087         inputs tied low, output open
buf         BUFx2       1      0.073         as above
nand0/1     NAND2x1     2      0.175         as above
nor0/1      NOR2x1      2      0.175         as above
aoi0/1      AOI21x1     2      0.233         as above
oai0/1      OAI21x1     2      0.233         as above
xor         XOR2x2      1      0.160         as above
tielo       TIELOx1     1      0.044         drives every tied input of the group
tiehi       TIEHIx1     1      0.044         output open, a constant 1 for a fix
Group                   17     2.216
==========  ==========  =====  ============  =========================================

The lower row holds the flops, the clock gate, the low tie and the
inverters, the upper row the rest. The kit has no two-input multiplexer,
so the group has an XOR gate; a multiplexer is one AOI21 and one INV, or
two NAND2 and one INV. Cells are named ``spare_GG_CELL``, the tie net
``spare_GG_low`` and the gated clock ``spare_GG_clock``, with GG the
group's number.

9.2 Count and sites
-------------------

A fix must find a complete group within 20 um (Manhattan) of the cells it
touches, so every standard cell lies within 20 um of the centre of a
group's outline. The cell density is about the same in every region of the
floorplan, so the reach sets the count. Group centres lie on a lattice of
rows 18 um apart with points 36 um apart along a row, every other row
shifted by 18 um, so that the diamonds of 18 um around them tile the core.
Each lattice point takes the nearest free site, and a point whose diamond
holds no row is dropped. Row area still more than 19 um from every group
then gets a group at the free site that reaches most of it. The 1 um left
of the 20 um covers a cell's half width at the edge of a row.

A site is a pair of rows with room for the group between fixed cells. It
lies outside every macro's 2 um keep-out, off every tap and regional gate,
3 um clear of the gates at the hub, and outside the trunk's corridor, which
runs 4 um either side of the core_clk pin from the south edge of the core
to the hub. The sites are planned on the floorplan's rows
(``scripts/spare_plan.py``), before any logic is placed.

The plan on the floorplan of release 1.3 gives the groups below. The
density is the standard cells' share of the row area in the placed
database of run r18, spare cells included and taps left out, with the
row area sampled every site along each row outside the macros
(``scripts/spare_density.py``).

==============  ==========  ========  =======  ======  ============
Region          Row area    Density   Groups   Cells   Spare area
==============  ==========  ========  =======  ======  ============
west channel    1,753 um2   55.9%     6        96      11.7 um2
north centre    6,486 um2   56.1%     18       288     35.2 um2
east channel    1,753 um2   55.1%     8        128     15.6 um2
south west      4,240 um2   55.8%     12       192     23.4 um2
south east      6,067 um2   55.8%     13       208     25.4 um2
Total           20,300 um2  55.8%     57       912     111.4 um2
==============  ==========  ========  =======  ======  ============

The north centre lies between the inner window columns north of their
lowest edge, the channels between each column pair, and the south half is
split at the die's centre line. Of the 57 groups, 42 are lattice points and
15 were added for reach. The spare area, 111.4 um2, is 0.95% of release
1.2's standard-cell area (11,739 um2), within the bounds of 0.5% and 1.5%.
From release 1.5 the group is 0.43 um wider (section 10.2), and the same
plan gives 58 groups, 986 cells and 128.5 um2, 1.11% of r20's other
standard cells, with a worst reach of 18.87 um.

9.3 Stage and spare flops
-------------------------

``flow/spare_cells.tcl`` runs after the first global placement and before
the scan chains are stitched. It creates each group at its planned sites,
FIRM, so that legalization, the tree builder and repair place around it.
The gates, ties and tie nets are dont_touch, so that repair, buffering,
the tree builder and hold repair leave them as they are. The flops are not,
because the tree builder stops on a dont_touch sink.

Each group's clock gate (the spare flops themselves up to release 1.4)
takes the clock of the nearest core_clk register: that register's
regional net above the leaf clock gates, or the core_clk port's net where
that register is ungated. In run r20 the 58 gates hang on the regional
nets as below, and the tree builder balances them with the other sinks;
in run r18 the 114 flops hung there themselves.

=============================  =====
Clock net                      Gates
=============================  =====
``u_gate_estimator.u_icg``     19
``u_gate_filter.u_icg``        13
``u_gate_phase.u_icg``         10
``u_gate_dpll.u_icg``          6
``u_gate_ingest.u_icg``        5
``u_gate_holdover.u_icg``      3
core_clk, ungated              2
=============================  =====

The choices of release 1.3 and their costs are below. From release 1.5
the flops are clocked only in test and while the core is in reset, which
removes the first cost (section 10.2).

* On the tree, not tied: a fix of a register, such as release 1.2's, needs
  a clocked flop. A flop with a tied clock would need a new clock wire
  from a leaf, which changes the tree's balance after its sign-off; a flop
  on the tree adds no sink to a fix, and its clock arrival is in the
  signed-off skew and insertion delay. The cost is 114 more sinks, clocked on
  every edge while their region runs: 0.137 mW in full load in run r18,
  1.2 uW a flop, like an estimator register (run record r18, section 5).
* On the regional nets, not the ungated branch: a regional spare stops
  with its region in idle, and the ungated branch keeps its length. A
  first plan hung all 114 flops on the ungated branch; it stretched that
  branch from 93 to 156 um and, with the 34 buffers that served the
  spares alone, drew about 0.38 mW in full load and in idle (Milkwort-PTE
  design review, section 6). The cost is that a fix of an ungated
  register, such as the register file, finds an ungated spare flop only
  near the 4 that sit by ungated registers, or must move a regional
  spare's clock pin to an ungated leaf in metal, which moves that flop's
  arrival by the difference of the two branches.
* Above the leaf gates: no spare flop hangs behind a leaf clock gate, whose
  enable belongs to its own registers, so a fix never inherits another
  register's enable.
* In scan: a spare flop captures its tied D in capture cycles, so its own
  faults are observed through its chain like those of any register, and a
  fix that uses it leaves every chain's length as it is. The cost is 9 or
  10 more flops in each core_clk chain (1,209 or 1,211 in run r18, against
  1,193 to 1,203 in release 1.2), and as many more shift cycles. Since
  the scan flop has only an inverting output, a chain that gains an odd
  number of flops turns the polarity of its scan_out: in run r18 every
  core_clk chain's output is inverted (Milkwort-PTE integration notes,
  section 6).
* Out of its chain for a fix: a fix that needs a register outside scan,
  such as the first stage of a synchronizer, takes the flop out of its
  chain by cutting its QN from the next flop's SI and joining that SI to
  the spare's own SI net. Joining the spare's SI and QN nets instead would
  short two outputs. The chain is then one flop shorter and its output
  turns polarity, which the test patterns must follow.

9.4 Check and lookup
--------------------

``scripts/spare_check.py`` holds a DEF to the plan: every group complete,
by master, at its planned sites and orientation; every standard cell within
20 um of a group; no group in a keep-out, on a tap or in the trunk's
corridor; every spare input on its group's tie net and no gate output
loaded; each spare flop's clock on its group's clock gate alone, the
gate's clock traced to the core_clk pin through at most one regional gate
and no leaf gate, its SE on test_mode and its ENA on the core reset, the
flop's SE on scan_en and SI and QN in a chain; and the spare area within 0.5% and 1.5% of the other standard
cells, which ``--max-area`` holds to 11,800 um2. Given the placed DEF as
well, it fails on any spare cell resized, moved or removed since
placement. It runs on the placed DEF in CI (``make check-place``) and on
the final DEF in ``make signoff``, and exits 1 on any miss or when it
cannot read its inputs. Its runs on bad inputs are recorded in the spare
check's run record (runs, spare-check).

A group counts for reach only when all 17 of its cells are as planned.
The two rows of a group differ in width, and the planner lets a tap stand
in the outline beside the shorter row, so the check fails only on a tap
under a spare cell. A flop's clock is traced back through buffers, an
even number of inverters and at most one regional gate to the core_clk
pin; once the tree is built, a flop that passes no regional gate must pass
``core_clk_ungated_branch``. Its scan enable is traced the same way to
scan_en.

``scripts/spare_nearest.py`` lists, for a net, a pin or a location, the
nearest unused spare cells of each master with their distances. A
metal-only fix starts from it.

With ``--used`` and the edit list of a metal-only ECO, the check holds
the cells that the ECO wires in, and every other pin that it moves, to
their listed nets, and the other spare cells to the plan as above. Release
1.4 wires in eight spare cells of groups 18 and 23 (ECO flows, section
5.3); the other 904 stay as placed and tied.

10. Full-load power
===================

Release 1.3 (run r18), and release 1.4 on its layout, read 19.025 mW of
full-load standard-cell power at TT with the sign-off parasitics, against
the project's own 18.4 mW. The power cause record (runs, power-cause)
placed the 0.860 mW by which r18 exceeds release 1.1's layout r17 as
below, by the flow's estimate. Release 1.5 is a new layout at the same
outline, floorplan, pins, pin order, grid, trunk and reserved tracks, and
takes up each part on purpose.

===========================================  =======  ==========================
Part                                         mW       Plan
===========================================  =======  ==========================
Flops all LVT (94% RVT or SLVT in r17)       0.240    section 10.1
Spare flops clocked on every edge            0.137    section 10.2
Clock buffers above the leaf gates           0.300    section 10.3
Leaf gates driving their flops directly      0.171    section 10.3
Other flops, data buffers and logic          0.011    none
===========================================  =======  ==========================

The flow's estimate reads 0.18 to 0.19 mW above sign-off's TT figure on
both layouts, so the release needs about 18.59 mW or less by the flow's
estimate. On r18's tree the first two parts would give at most 19.025 -
0.240 - 0.137 = 18.648 mW at sign-off, and less only by the hold buffers
that RVT flops save (about 0.10 mW in the trial with release 1.1's flop
cells). The trial's 18.689 mW by the flow's estimate came with a tree
0.205 mW cheaper than r18's. The release therefore needs about 0.2 to
0.3 mW from the tree as well, and the tree is planned.

10.1 Flop threshold voltage
---------------------------

Synthesis maps every flop to LVT but the 12 asynchronous-reset flops,
which it maps to RVT. ``flow/flop_vt.tcl``, sourced by the tree stage's
repair script once the tree is built and the constraints are read again,
gives every other flop RVT and then returns to LVT each flop whose worst
setup slack at SS, at its D or its Q or QN, lies below 10 ps on the
tree stage's own estimate (propagated clocks, placement parasitics). Only
then does the stage's setup and hold repair run, so repair starts from the
slower flops and may make a flop faster again where a path still misses.
The spare flops keep the spare cells' LVT. The step writes the flops it
kept faster, with their slack, to the stage's report folder
(``flop_vt.txt``).

The margin is the room left for the steps after the tree: on r18's tree
stage database the worst endpoint read +21.2 ps after repair and +41.0 ps
at sign-off, so an estimate of 10 ps is not optimistic for a flop's
paths. That comparison is of the worst endpoint only: on r18, endpoints
within 100 ps at the tree stage read up to 43.8 ps worse at the end
(``integral_error_q[22]`` of the DPLL bank, 84.6 against 40.9 ps), so a
flop near the margin relies on global routing's and the post-route ECO's
setup repair. In the first trial of this release the step set 15,237 of
the 15,938 flops to RVT and kept 701 LVT, before repair. In the release
run r20 it set 15,407 of 15,860 (the synchronizers aside) to RVT and kept
453, and repair changed no flop's flavour after it; the counts by unit
are given in the README. Synchronizer flops (the
first and second stage of each two-flop synchronizer and of each reset
synchronizer) keep their synthesized flavour, because a slower flop
resolves metastability more slowly and the crossings' MTBF was judged
with the synthesized cells.

The costs are below.

* Timing. An RVT flop's clock-to-output at SS is slower, so every path
  from an RVT flop loses that delay, and repair may upsize logic where the
  margin is used up.
* Hold. Slower clock-to-output eases hold everywhere. Release 1.1's flop
  cells on release 1.3's flow took 1,669 hold buffers against 2,495 (power
  cause record, section 4).
* Skew. The clock pin loads 0.477 fF in RVT and 0.492 fF in LVT
  (SDFHx1, TT), so the tree does not change for it.
* SLVT share. Unchanged by the step, which sets no SLVT flop, and held to
  25% by the own check.

10.2 Spare flops
----------------

Each spare-cell group gains a clock gate, ``spare_GG_clkgate`` (ICGx1,
LVT), in its lower row beside the two flops. Its CLK takes the net that
the flops took in release 1.3, the regional net of the nearest core_clk
register above the leaf gates, or the ungated branch. Its SE is on
test_mode and its ENA on the core's synchronous reset (the QN of the last
hold stage of ``u_reset_core``, high while the core is held in reset), and
its GCLK drives the group's two flops alone (net ``spare_GG_clock``). Once
the core runs, test_mode and the reset are 0, so the flops are not
clocked. In scan shift and capture test_mode is 1, so the flops shift in
their chains as before, and every chain keeps its length and its output
polarity. While the core is in reset the flops are clocked and load their
tied D, so they leave reset at 0.

The enable is the reset, not the group's tie net, because the timer takes
a clock gate whose inputs are both constant for shut. With ENA on the tie
net the first layout of this release failed sign-off's early check in both
modes (67 scan inputs after a spare flop unconstrained in func and in
shift), and a timing session on that placement with ENA on the reset net
found those scan inputs timed in both modes. The reset is not held by the
constraints, so the gate is timed as open in functional mode, and the
spare flops keep the timing that release 1.3 signed off for them.

The costs are below.

* Power. One gate clock pin per group takes the place of two flop clock
  pins on the regional nets. The ICGx1's clock pin loads 2.27 fF, about
  4.6 times a flop's 0.49 fF (TT), so the gain comes from the flops' own
  internal power, not from the load on the tree, and by Liberty it is
  about 1 uW a group, about 0.06 mW in all, well under the 0.137 mW that
  the flops drew. The release run gives the figure.
* Area. 0.262 um2 a group. The lower row grows to 4.16 um and the upper
  one to 4.05 um (one NAND2 moves up, one INV down), so a group is 0.43 um
  wider, and the planner then finds 58 groups in place of 57: 986 cells,
  128.5 um2, 1.15% of the other standard cells, worst reach 18.87 um. The
  cell-area goal of 11,911.4 um2 then leaves 11,782.9 um2 for the other
  cells, 17.1 um2 less than the own check's 11,800 um2.
* Timing. The spare flops carry no functional path. In shift they sit one
  gate lower than the registers beside them in a chain, which the tree
  builder balances as it balances a leaf gate, and hold repair covers the
  rest.
* Use in a fix. A later metal-only fix that needs a clocked spare flop
  moves that flop's CLK from ``spare_GG_clock`` to the gate's own CLK net,
  which reaches the group, or moves the gate's ENA from the reset to a 1
  taken from an unused NAND2 of the group, which clocks both flops (ECO
  flows, section 5.5).
* Reset net. The core's synchronous reset gains 58 loads, one a group,
  which repair buffers with the rest of that net.

The spare check holds each spare flop's clock to its group's gate, the
gate's clock to the core_clk pin through at most one regional gate and no
leaf gate, its SE to test_mode, its ENA to the core reset's QN and its
GCLK to its own two flops (section 9.4).

10.3 Clock tree
---------------

The power cause record splits the clock network by place in the tree
(mW, full load, flow estimate, r18 with r17's flop flavours).

=================================  ====================  ====================
Place                              r17                   r18
=================================  ====================  ====================
Buffers above the leaf gates       465 cells, 5.410      576 cells, 6.041
Leaf gates (712)                   0.349                 0.520
Buffers below a leaf gate          852 cells, 0.405      97 cells, 0.074
Regional gates (6)                 0.016                 0.016
=================================  ====================  ====================

Below the gates, r18's structure is the cheaper one: gates that drive
their flops directly draw 0.594 mW with their few buffers, against
0.754 mW in r17, because a leaf gate's mean enable is 0.064 and the
buffers below it are rarely clocked. The whole loss lies above the gates,
in the part of the tree that runs whenever its region runs and drives the
6,486 registers without a leaf gate: 111 more buffers and 0.631 mW more.
The tree builder's log of r18's tree stage says why: its leaves there
were bounded by 32 pins, the clustering of 32 sinks within 25 um that
release 1.3 set (section 6.2), where the builder's own bound is the slew
aim alone, up to 64 pins.

A first plan lifted that bound, so that the leaves above the gates would
hold up to the builder's 64 pins and fewer buffers would run on every
edge. The trials tested it one change at a time, each judged at the tree
stage by ``make clock-tree`` (insertion, skew and SRAM clock pins; the
spare flops had no arrival there, because the trials still tied their
gate's enable) and by ``make tree-power``, the full-load power by class on the
tree stage's netlist with its placement parasitics, and then routed to
read the flow's post-route estimate as well (runs, t18 and t19).

==============================  ===========  ===========  ===========
Figure                          r18          t18          t19
==============================  ===========  ===========  ===========
Leaf bound                      32 in 25 um  32 in 25 um  64 (builder)
Flops, spare gates              LVT, none    plan         plan
Tree cells                      604          1,281        1,584
Buffers above the leaf gates    576          625          877
Buffers below a leaf gate       97           837          891
Skew, insertion (tree stage)    69.4, 306.4  68.9, 340.8  51.8, 334.3
Power, tree stage (mW)          19.245       18.468       20.093
Power, flow after routing (mW)  19.217       18.343       20.024
Hold buffers                    2,495        1,816        1,528
==============================  ===========  ===========  ===========

The builder's own bound put 252 more buffers above the gates and cost
1.7 mW, so the first plan was wrong about where its leaves would go, and
the tree keeps release 1.3's bound of 32 pins within 25 um. With it, t18's
builder put buffers below most leaf gates (837, against 97 in r18), and
the part of the tree that runs on every edge drew 0.66 mW less than r18's
at the tree stage. The structure below the regional gates is therefore:

* Leaf gates stay where placement puts them, among their flops. Where a
  gate's flops exceed 32 pins or a span of 25 um the builder puts buffers
  below the gate, and otherwise the gate drives its flops directly.
* The registers without a leaf gate, the leaf gates and the spare gates
  hang on leaves of at most 32 pins within 25 um, aimed at a slew of
  70 ps at SS.
* The SRAM clock buffers, branch padding and SRAM lead stay as in sections
  6.3 and 6.4.

The same settings gave r18 a tree with few buffers below the gates, so
this structure is the builder's result for this netlist, not a rule that
it keeps. The first release candidate, r19, showed it: on a placement
that differed from t18's only by the reset wires to the spare gates, the
builder put 125 more buffers above the leaf gates and the release missed
18.4 mW at sign-off (18.824 mW). The cause lay in the skew bound. The
builder keeps about 50 ps back for legalizing and routing, so under the
bound of 30 ps it balanced every branch to the last picosecond. With the
bound at 65 ps (section 6.2, run t21) the same placement gave 1,109 tree
cells in place of 1,432 and 1.2 mW less at the tree stage, and the release
run r20 takes it. The skew it leaves stays within the specification's
80 ps (73.8 ps at sign-off in r20) and the insertion within 350 ps
(317.0 ps).

==============================  ===========  ===========
Figure                          r19          r20
==============================  ===========  ===========
Skew bound                      30 ps        65 ps
Tree cells                      1,432        1,109
Buffers above the leaf gates    750          512
Buffers below a leaf gate       887          755
Power, tree stage (mW)          19.072       17.867
Power, sign-off TT (mW)         18.824       17.628
Skew, insertion (sign-off)      71.9, 323.2  73.8, 317.0
Hold buffers                    2,358        1,643
==============================  ===========  ===========

The tree stage's estimate read 0.03 mW (r18), 0.13 mW (t18) and
0.05 mW (r19) above the flow's post-route estimate of the same layout,
which reads about 0.2 mW above sign-off's TT figure; on r20 it read
0.24 mW above sign-off's.

10.4 Targets and risks
----------------------

The release holds full-load power to 18.4 mW, idle to 18% of full load,
hold buffers to 3,000, the standard-cell area to 11,800 um2 without the
spare cells and the cell-area goal of 11,911.4 um2 with them, the spare
cells to 0.5 to 1.5% and a reach of 20 um, and every other target of the
specification. The risks are below.

* Idle share. Idle power was 3.094 mW at release 1.4. If it stayed so,
  the share would pass 18% only below 17.19 mW of full load. The idle
  window was not split by class.
* Setup at SS after OCV. A flop set to RVT on the tree stage's estimate
  may miss after routing, since endpoints drift by up to 43.8 ps between
  that estimate and the end (section 10.1). Global routing's repair and
  the post-route ECO repair setup, and sign-off judges it. The margin of
  10 ps is not derived per stage as the hold margins are.
* Window SRAM skew. The SRAM lead (section 6.3) is searched again on the
  new tree, and sign-off's skew and the own clock check judge it.
* Shift hold into the spare flops. Their clock arrives one gate later
  than in release 1.3, and the post-route ECO's shift-mode hold repair,
  with its 6 ps margin, is the only repair that sees those hops.
