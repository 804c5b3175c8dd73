.. ==========================================================================
.. integration.rst  Chip integration notes for pte
.. ==========================================================================

=================================
Milkwort-PTE integration notes
=================================

1. Block
========

``pte`` is a flat hard block in ASAP7, 201.150 x 154.710 um, with 20 SRAM
macros. Signals use M1 to M7, and the block's power grid uses M8 and M9.
Sections 3, 6, 7.2 and 8 and the own check of section 7.1 give the figures
of run r22, the layout of release 1.6 at commit 35519d9. The pin spans of
section 2, the reference registers of section 5.2 and the hand-off check
of section 7.1 come from run r18, the layout of release 1.3 at commit
990f7f3, and were not read again on r22. Each table names the run and
step that gave it. Release 1.2 (run e3, commit ed2a17f) was release 1.1's
layout (run r17) with a functional ECO, and section 9 gives what it
changed for the chip. Release 1.3 is a new layout of the same block with
spare cells, and section 10 gives what it changes against release 1.2.
Release 1.4 (run e5) is release 1.3's layout with a metal-only ECO that
adds a revision field to PARAMS, and section 11 gives what it changes
against release 1.3. Release 1.5 is a new layout of the same block at
lower power, and section 12 gives what it changes against release 1.4.
Release 1.6 is a new layout of the same block, and section 13 gives what
it changes against release 1.5.

.. image:: layout.png
   :width: 640

2. Pins
=======

Each interface keeps to one edge, in bit order from the west or south end
of the edge. Pins on the north and south edges are on M5, and those on the
east and west edges on M4. The spans below are the pin centres in the
final DEF of run r18, the same as in releases 1.1 and 1.2.

==================  ======  =====================  =========================================
Interface           Edge    Span (um)              Pins
==================  ======  =====================  =========================================
Timestamp link      north   x 62.84 to 138.30      ts_clk, ts_rst_n, ts_rec_valid,
                                                   ts_rec_ready, ts_rec_data[127:0]
Synthesizer link    east    y 3.76 to 62.89        syn_clk, syn_rst_n, syn_phase_*,
                                                   syn_ctrl_*
AXI4-Lite           west    y 4.52 to 62.12        s_axi_*, irq
Resets and test     south   x 6.97 to 91.79        core_rst_n, axi_rst_n, test_mode,
                                                   scan_en, scan_in[15:0]
Clocks              south   x 99.95 and 101.24     core_clk, axi_clk
Scan outputs        south   x 110.36 to 193.16     scan_out[15:0]
==================  ======  =====================  =========================================

3. Clocks
=========

3.1 Relations
-------------

core_clk (937.5 MHz) and axi_clk (468.75 MHz) must come from the same PLL
output, with the rising edges of axi_clk aligned to every second rising
edge of core_clk. The constraints define both clocks at the block pins
with aligned edges and time the paths between them both ways, so a skew
between the two pins comes off the slack of those paths. ts_clk and
syn_clk are asynchronous to core_clk and to each other.

The worst slack of the paths between the two clocks in run r22, at SS
with the sign-off parasitics (trunk plan), is listed below.

======================  ==========  ==========
Paths                   Setup (ps)  Hold (ps)
======================  ==========  ==========
core_clk to axi_clk     +406.9      +86.6
axi_clk to core_clk     +476.0      +65.5
======================  ==========  ==========

No path of the block has less than +30.5 ps of setup slack or +8.9 ps of
hold slack in either mode at any sign-off corner of r22. A skew of less
than 8 ps between the two pins, either way, is therefore covered by that
sign-off, and a larger one must be timed on the crossing paths at every
corner.

3.2 Insertion delay
-------------------

The chip's tree sees each clock pin as one load, behind which the block's
own tree reaches the registers after the delays below. The SS figures come
from the trunk plan of run r22 and the TT and FF means from the clock
arrival figures of its sign-off run. The mean is of each register's
midpoint between early and late arrival. Earliest is the early arrival of
the first register and latest the late arrival of the last, with the 5%
derates of the constraints. Times are in ps after the edge at the pin.

==========  =========  ===========  =======  =========  =======  =======
Clock       Registers  SS earliest  SS mean  SS latest  TT mean  FF mean
==========  =========  ===========  =======  =========  =======  =======
core_clk    14,687     194.5        257.8    307.5      192.6    155.8
axi_clk     93         238.5        257.7    277.1      195.9    160.7
ts_clk      1,032      95.8         116.3    133.6      86.2     69.7
syn_clk     403        68.9         92.2     108.5      68.2     55.0
==========  =========  ===========  =======  =========  =======  =======

The block's tree aims at a clock slew of 70 ps at SS, and its builder
works to a skew bound of 65 ps (Milkwort-PTE physical design, section
6.2). The core_clk registers include the 116 spare flops, clocked through
their groups' gates (section 12.3).

The SRAM clock pins are not counted. Each macro has a clock buffer of its
own, hung at the level of the register tree that clocks it a little ahead
of its registers (Milkwort-PTE physical design, section 6.3). The late
arrivals at SS with the sign-off parasitics of r22 (``make clock-tree``
with TREE_DEF set to the final DEF and TREE_SPEF to the sign-off SS
parasitics) put the window SRAMs 12.6 to 25.8 ps ahead of the mean of the
filter region's registers. The estimator's register files lie 1.9 to
3.6 ps ahead of their region's mean, and the holdover stores 18.1 and
21.9 ps ahead of theirs. The SRAM clock pins arrive at 245.1 to 280.4 ps,
so the earliest comes 11.7 ps after the first core_clk register.

3.3 Trunk plan
--------------

core_clk enters at x = 99.95 um on the south edge. A root buffer in the
first row drives one wire north to the hub buffer at about (100, 67) um,
just south of the estimator state. The hub feeds the six regional clock
gates, side by side in one row, and the branch buffer of the ungated
register region. The trunk plan (``make trunk-plan``) gives the arrival at
each tap and at the registers behind it. Its figures for run r22 at SS,
with the sign-off SS parasitics read from SPEF, are summarized below.

==============================  ============  ============
Tap                             Early (ps)    Late (ps)
==============================  ============  ============
Root buffer input               1.7           2.4
Hub buffer input                25.2          29.2
Six regional gate clock pins    48.7 to 49.0  57.7 to 58.2
Ungated branch output           65.8          78.3
==============================  ============  ============

Each of the seven core_clk branches may start with BUFx12f delay buffers
that pad it towards the target of the tree stage, and the axi_clk tree
starts with some of them, which bring it towards the ungated region and
its crossing registers. The registers of each region arrive as listed
below (late arrival).

========  ==================  =========  ==========  ========  =========
Region    Fed from            Registers  Earliest    Mean      Latest
========  ==================  =========  ==========  ========  =========
R1        u_gate_ingest       385        263.5       276.2     302.8
R2        u_gate_filter       2,874      252.7       274.0     292.1
R3        u_gate_estimator    6,144      256.7       282.3     298.4
R4        u_gate_phase        1,942      237.0       280.4     291.3
R5        u_gate_dpll         1,524      257.7       285.7     297.6
R6        u_gate_holdover     649        233.4       267.0     288.4
Ungated   ungated branch      1,169      249.7       285.1     307.5
========  ==================  =========  ==========  ========  =========

The six gate clock pins lie within 0.5 ps of each other, and the core_clk
registers of all regions within 74.1 ps, against the specification's
80 ps. The crossing registers arrive within 53.5 ps of each other, against
the 80 ps of skew that the specification's budget allows between the two
clocks (own clock check of r22). They are every axi_clk register with a
path to or from core_clk and the core_clk registers at the other end of
those paths, launching and capturing alike, 174 registers with 87 on each
clock. The full plan is in ``doc/trunk_plan.txt``, whose crossing table
takes only the 90 registers at which a crossing path ends (39.6 ps).

4. Resets
=========

Each clock domain has its own active-low reset pin: core_rst_n, axi_rst_n,
ts_rst_n and syn_rst_n. A reset may be asserted at any time. It closes
the ports of its domain at once, and the registers behind it take it
synchronously a few edges of their clock later (section 4.2 of the
specification), so the clock must run while the reset is asserted. The
reset is released inside the block through a synchronizer, so its release
needs no timing at the pin, and the block needs no order between its
resets. The chip must also observe the following rules.

* A port takes its first transfer after a reset on the edge that the last
  paragraph of section 4.2 of the specification gives. It stays closed
  until both domains behind it are out of reset.
* core_rst_n clears the register file, and axi_rst_n does not. What each
  reset does alone is given in section 4.2 of the specification.
* In scan shift the asynchronous stages of the reset synchronizers are
  bypassed to their pins. No flop with an asynchronous clear is on a
  chain, so shifting does not depend on the reset pins.

The constraints bound every path from a reset pin into the block to
1,000 ps (4,000 ps in shift), without clock latency and without a hold
check. The timing models carry that bound in the arcs of the reset pins
(section 5.3).

5. Constraints
==============

5.1 Port budgets, drivers and loads
-----------------------------------

The functional-mode budgets of constraints/pte_func.sdc are listed below.
An input delay is the time the chip takes from the clock to the pin, and
an output delay the time it needs from the pin to its own clock. Every
minimum delay is 0 ps. Drivers are LVT cells of the kit, and loads are in
fF.

==================  ========  ===========  ============  ======  ======
Ports               Clock     Input (ps)   Output (ps)   Driver  Load
==================  ========  ===========  ============  ======  ======
ts_rec_*            ts_clk    1,280        1,280         BUFx2   10
syn_phase_*,        syn_clk   2,240        2,240         BUFx4   4
syn_ctrl_*
s_axi_*, irq        axi_clk   960          960           BUFx2   10
Clock pins                                                BUFx8
Resets                                                    BUFx2
test_mode, scan_en                                        BUFx2
scan_in, scan_out                                         BUFx2   10
==================  ========  ===========  ============  ======  ======

syn_rst_n is driven by a BUFx4, like the other synthesizer inputs.
test_mode and scan_en are held at 0 by case analysis. The scan pins carry
no function data in this mode, so the paths from scan_in and to scan_out
are bound to 1,000 ps inside the block, without clock latency and without
a hold check. In shift mode every clock runs at 200 MHz, and every port,
the scan pins included, has 1,000 ps in and out of the 5 ns cycle,
counted from its own clock (the chain's clock for a scan pin).

5.2 Reference of the budgets
----------------------------

Each budget counts from the arrival of its clock at one register of the
block, not from the edge at the pin. The constraints take as the reference
the register whose clock arrival, midway between early and late, lies
nearest the mean over all registers of that clock at the corners analysed.
Macros and clock gates are not counted. An input delay therefore starts at
the clock edge at the pin plus the insertion delay of that register, which
lies within 0.1 ps of the mean of section 3.2 in run r18, and an output
delay counts back from the next such edge. A chip tree that balances a
clock to the block's mean insertion delay thus counts the budgets from the
edge that its own registers see. Before the block's clock tree is built,
in synthesis and placement, the budgets count from the ideal edge at the
pin. The SS hand-off constraints of run r18 name the reference registers
below in their headers, with the arrivals they hold.

========  ==========================================================  ==========  =========
Clock     Reference register clock pin                                Early (ps)  Late (ps)
========  ==========================================================  ==========  =========
ts_clk    ``u_ts_link.u_fifo.storage[4][36]$_DFFE_PP_/CLK``           105.305     126.834
syn_clk   ``u_syn_link.u_phase_fifo.storage[0][34]$_DFFE_PP_/CLK``    102.965     122.189
axi_clk   ``u_axi_slave.read_data_q[14]$_DFFE_PP_/CLK``               210.164     240.328
========  ==========================================================  ==========  =========

The sign-off timing of r18 at SS took the same syn_clk register, but
``u_ts_link.u_fifo.storage[7][61]$_DFFE_PP_/CLK`` for ts_clk and
``u_axi_slave.read_data_q[18]$_DFFE_PP_/CLK`` for axi_clk, because the
session that writes the hand-off constraints picks each reference
afresh.

A maximum delay counts from the reference register's late arrival, with
the 5% derate, and a minimum delay from its early arrival. At SS in
functional mode an AXI input must therefore be valid 960 + 240.3 =
1,200.3 ps after the axi_clk edge at the pin and held 210.2 ps after it.
The hand-off constraints carry these sums as numbers, one file for each
mode and corner, since the reference arrival differs by corner
(Milkwort-PTE physical design, section 8).

5.3 Timing models
-----------------

The hand-off views hold a Liberty model of the block for each mode and
corner, ``pte_func_SS.lib`` to ``pte_shift_FF.lib``, and each is timed with
the hand-off constraints of the same mode and corner. The ports with a
budget have clocked arcs that hold the block's insertion delay, so their
budgets count as in section 5.2. The pins below are bounded instead, from
the pin to the register or from the register's clock pin to the pin,
without clock latency and without a hold check.

==================  ==========  ============================
Pins                func        shift
==================  ==========  ============================
Resets              1,000 ps    4,000 ps
scan_in, scan_out   1,000 ps    budget of section 5.1
==================  ==========  ============================

The arcs of a bounded pin leave out the block's insertion delay, so the
chip must put the same bound on it, as the hand-off constraints do, and
then gets the block's own slack. Timed against a clock instead, these arcs
are pessimistic by the insertion delay of section 3.2 at the inputs and
optimistic by it at scan_out. test_mode and scan_en have no arc in either
model, because each mode holds them constant (0 in func, 1 in shift), and
they must not change while a mode lasts.

6. Test
=======

In scan shift every clock runs at 200 MHz, and test_mode and scan_en are 1.
Chain i runs from scan_in[i] to scan_out[i], and no chain mixes clocks.
The order along the chains follows the clock tree. Once the tree is built,
each clock's flops are walked again leaf net by leaf net, and the chains
are cut from that walk by flop count (Milkwort-PTE physical design,
section 5). In r22, 1,148 of the 16,187 hops between flops join two leaf
nets, against 10,015 in the order by location that placement stitched
(log of the tree stage). The order must therefore be read from the
hand-off netlist and not derived from placement. The chains of run r22,
traced from its final netlist by ``make scan-chains``, are listed below.
Output says whether scan_out gives the bits shifted in (true) or their
complement (inverted), because ASAP7's scan flop inverts.

=====  ========  =====  ========
Chain  Clock     Flops  Output
=====  ========  =====  ========
0      core_clk  1,224  true
1      core_clk  1,224  true
2      core_clk  1,224  true
3      core_clk  1,224  true
4      core_clk  1,224  true
5      core_clk  1,224  true
6      core_clk  1,224  true
7      core_clk  1,224  true
8      core_clk  1,224  true
9      core_clk  1,224  true
10     core_clk  1,224  true
11     core_clk  1,217  inverted
12     axi_clk   91     inverted
13     ts_clk    515    inverted
14     ts_clk    515    inverted
15     syn_clk   401    inverted
=====  ========  =====  ========

The chains hold 16,203 flops, the 116 spare flops among them
(Milkwort-PTE physical design, sections 9.3 and 10.2). The 12 flops with an
asynchronous clear, the first two stages of the reset synchronizers, are
on no chain. ``make scan-shift`` shifted a pattern through every chain of
run r22's final netlist and read it back as the table gives.

7. Routing and power grid
=========================

7.1 Reserved M7 tracks
----------------------

M7 tracks lie every 64 nm from x = 16 nm. Every third one, counted from
the die's west edge (tracks 0, 3, 6 and so on, at x = 16 nm + k x 192 nm),
is left to the chip's time-of-day and pulse-per-second wiring, 1,048
tracks over the block's full height. In the block's DEF each is covered by
an M7 routing obstruction one wire wide (32 nm), and no shape of the block
lies within 32 nm of it. The own check of r22 read the 11,971 M7 wire
pieces of its final DEF and found none on any of them. The other M7 tracks
carry the block's signals and, on tracks 1 and 2 of every fourth group of
three, its grid's via columns.

The abstract of the hand-off views (``make handoff``) leaves the reserved
tracks open. Its M7 obstruction is written as strips between the 1,048
reserved tracks, each track kept free for a wire and its spacing, so the
chip's router can use them over the block. ``scripts/m7_tracks.py --lef``
in ``make handoff-check`` holds the abstract's M7 obstructions to the
tracks of the final DEF. On the views of r18 it printed the lines below.

.. code-block:: text

   m7_tracks: 1048 M7 obstructions of the abstract checked
      m7_tracks: 1048 reserved tracks, 11605 M7 wire pieces checked
   FIGURE m7_reserved_track_faults 0
   m7_tracks: PASS

7.2 Power pins and grid
-----------------------

The block's supply pins are full-height stripes on M9, listed below from
the final DEF of run r22, as in releases 1.1 to 1.5. Each is 1.6 um wide
and runs from y = 2.151 to 152.559 um.

=====  ======  =====  =====================================
Net    Layer   Pins   Stripe centres (um)
=====  ======  =====  =====================================
VDD    M9      9      x = 7.36 + k x 21.6, k = 0 to 8
VSS    M9      10     x = 4.16 + k x 21.6, k = 0 to 9
=====  ======  =====  =====================================

Inside the block an M8 mesh (1.6 um wide, 10.8 um pitch) lies under the M9
stripes, and straps on M6 and M5 carry the supply down to the rails on M1
and M2 (section 4 of the physical design document). The chip's grid must
reach every M9 stripe, because the IR analysis of section 8.2 feeds each
of them.

8. Power and IR drop
====================

8.1 Power
---------

Full load and idle are the two windows of the testbench's workload. In
idle, regions R1 to R3 are gated and R4 to R6 run (section 3.9 of the
specification). The figures below come from the own idle-power check of
run r22 at the TT corner, with the sign-off TT parasitics. The SRAM power
is what the macros' typical-only Liberty views give, so it is an estimate.

=============  ===============  ============  ==========
Window         Standard cells   SRAM macros   Total
=============  ===============  ============  ==========
Full load      17.88 mW         58.06 mW      75.94 mW
Idle           2.84 mW          7.62 mW       10.46 mW
=============  ===============  ============  ==========

Idle takes 15.90% of the full-load standard-cell power, within the
specification's 18%. The full-load standard-cell power is within the
18.4 mW that the project set for release 1.1. The sign-off power analysis
of r22 gives 88.67 mW at TT over the whole workload, because it adds the
full-rate SRAM power set for sign-off (1.6 mW per 128x64, 2.4 mW per
256x64 and 1.0 mW per 32x46) to the Liberty power of each macro. The IR
analysis takes that power.

8.2 Static IR drop
------------------

The block's share of the static drop is 3% per rail, 21 mV at the TT
supply of 0.7 V, and the chip's drop to the block's pins adds to it. The
sign-off IR analysis of r22 fed each net at all of its M9 pin stripes,
over their full length, as ideal sources at 0.7 V, with the 88.67 mW of
section 8.1. The chip's bump sites were not modelled. The results are
listed below with the part of the 3% that the block leaves unused.

=====  ==========  =====  ===========================================  ==================
Rail   Worst drop  Share  Place                                        Left of the 3%
=====  ==========  =====  ===========================================  ==================
VDD    8.8 mV      1.26%  u_estimator.u_state_freq.u_macro             1.74% (12.2 mV)
                          (103.62, 77.66) um
VSS    10.9 mV     1.56%  u_estimator.u_state_offset.u_macro           1.44% (10.1 mV)
                          (97.54, 76.90) um
=====  ==========  =====  ===========================================  ==================

The remainder may be given to the chip's grid. A grid that reaches fewer
M9 stripes, or only parts of them, raises the block's own drop above these
figures, which must then be analysed again.

9. Release 1.2
==============

Release 1.2 adds IRQ_STATUS bit 24, which every dropped record sets, and
its enable in IRQ_ENABLE (interface, section 3.1), by a functional ECO on
release 1.1's layout. Nothing changes at the pins: the ports, pin shapes,
pin order, outline, power grid and reserved M7 tracks are those of
release 1.1, the abstract LEF equals release 1.1's (``make lef-compare``),
and the port budgets, clocks and constraints are unchanged. An
integration of release 1.1 takes the views of release 1.2 in place.

The views that change are the GDS, the DEF, the netlist and the SPEF,
through five cells added and two removed, and the timing models. These
are written from the ECO's database and are also written with the layout
tool's joint switching of gate inputs off (physical design, section 8.2),
which brings their port slacks to within 3.1 ps of the netlist's, where
release 1.1's models read up to 13.5 ps pessimistic (physical design,
section 8.4). The figures of sections 3 and 8 move as below.

=================================  ==============  ==============
Figure                             r17 (1.1)       e3 (1.2)
=================================  ==============  ==============
core_clk insertion, SS latest      318.2 ps        318.2 ps
core_clk skew                      70.2 ps         70.2 ps
axi_clk to core_clk skew           40.8 ps         40.8 ps
Full-load power (own, TT)          18.175 mW       18.177 mW
Idle power (own, TT)               3.015 mW        3.017 mW
Power (sign-off)                   89.00 mW        89.01 mW
Static IR drop, VDD and VSS        1.26%, 1.56%    1.26%, 1.56%
=================================  ==============  ==============

Software must change in three points. A driver that enables every
interrupt should write the bits that it knows, since IRQ_ENABLE now takes
bit 24, and every write should leave unused bits at 0. An interrupt
handler must clear bit 24 as it clears the others. DROP_COUNT and RX_COUNT
must not be relied on across an idle period of R1, as in release 1.1.
Software can tell release 1.2 by writing 1 to IRQ_ENABLE bit 24 and
reading it back, since ID and PARAMS are unchanged.


10. Release 1.3
===============

Release 1.3 is a new layout of the same block (run r18, commit 990f7f3):
release 1.2's RTL with RX_COUNT and DROP_COUNT counting each record once
(interface, section 3.1), placed and routed again on release 1.2's
floorplan, with groups of spare cells for later metal-only fixes.

10.1 What stays
---------------

Nothing changes at the pins. The ports, pin shapes and layers, pin order,
outline, power pins and reserved M7 tracks are those of releases 1.1 and
1.2: the abstract's 382 pins and its size equal release 1.2's
(``make lef-compare`` against the pin list of release 1.2's hand-off LEF),
the pin order check passed on the DEF and the LEF, and the abstract leaves
the 1,048 reserved tracks open. The clocks, port budgets, constraints and
reset rules are unchanged.

10.2 What an integrator of release 1.2 changes
----------------------------------------------

Every view is new, since the layout is: the GDS, DEF, netlist, SPEF, the
abstract's obstructions, the timing models and the hand-off constraints.
Take them together from one hand-off folder.

* Clock tree. The block's insertion delays fell (section 3.2): core_clk's
  SS mean from 259.1 to 233.9 ps and its latest arrival from 318.2 to
  277.2 ps, axi_clk's mean from 260.4 to 225.2 ps, ts_clk's from 129.4 to
  116.1 ps, while syn_clk's rose from 94.1 to 112.6 ps. A chip tree
  balanced to release 1.2's means must be balanced again, and the crossing
  between core_clk and axi_clk timed again if the two pins' skew changes.
* Port timing. The hand-off constraints carry the new reference arrivals
  (section 5.2), so the chip's budgets at each port move with them.
* Test. Each core_clk chain holds 9 or 10 more flops (1,211 or 1,209), the
  spare flops among them, and every chain's output is now inverted
  (section 6). Test patterns must be generated again from release 1.3's
  netlist.
* Power. The full-load standard-cell power at TT is 19.02 mW, 0.85 mW
  more than release 1.2's, and the sign-off power 89.72 mW (section 8.1).
  The static IR drop is unchanged at 1.26% on VDD and 1.56% on VSS.
* Software. RX_COUNT and DROP_COUNT no longer count a record again during
  idle. No register or access sequence tells release 1.3 from 1.2, since
  ID, PARAMS and every other register are unchanged: the chip should
  record which release of the block it carries, for instance in its own
  identification register.

The figures of sections 3 and 8 against release 1.2 are listed below.

=================================  ==============  ==============
Figure                             e3 (1.2)        r18 (1.3)
=================================  ==============  ==============
Worst setup slack (SS)             +46.3 ps        +41.0 ps
Worst hold slack (FF)              +12.3 ps        +12.5 ps
core_clk insertion, SS latest      318.2 ps        277.2 ps
core_clk skew                      70.2 ps         57.6 ps
axi_clk to core_clk skew           40.8 ps         12.4 ps
Full-load power (own, TT)          18.177 mW       19.025 mW
Idle power (own, TT)               3.017 mW        3.094 mW
Power (sign-off)                   89.01 mW        89.72 mW
Static IR drop, VDD and VSS        1.26%, 1.56%    1.26%, 1.56%
=================================  ==============  ==============

10.3 Spare cells
----------------

The placement holds 57 groups of 16 spare cells, 912 cells and 111.4 um2
in all, so that a later fix can be made in the metal layers alone. Every
standard cell lies within 20 um of a complete group (19.04 um at worst in
run r18). A group holds two SDFHx1 scan flops, two INVx1, a BUFx2, two
each of NAND2x1, NOR2x1, AOI21x1 and OAI21x1, an XOR2x2, a TIELOx1 and a
TIEHIx1, all LVT (physical design, section 9). The groups lie by region as
below.

==============  ======  =====  ============
Region          Groups  Cells  Area (um2)
==============  ======  =====  ============
west channel    6       96     11.7
north centre    18      288    35.2
east channel    8       128    15.6
south west      12      192    23.4
south east      13      208    25.4
Total           57      912    111.4
==============  ======  =====  ============

Cells are named ``spare_GG_CELL`` (GG from 00 to 56) and each group's tie
net ``spare_GG_low``. Gate inputs are tied low through the group's
TIELOx1, gate outputs are open, and the gates, ties and tie nets are
dont_touch. The spare flops take the clock of their nearest core_clk
register's regional net (4 of the 114 are ungated), SE from scan_en, and
sit in the scan chains. ``scripts/spare_nearest.py`` lists, for a net, a
pin or a location of the final DEF, the nearest unused spare cells of each
master. A chip that flattens the block for its own ECOs must keep these
cells and nets, and their dont_touch, as they are.

11. Release 1.4
===============

Release 1.4 adds REVISION, 0x14, in PARAMS bits 23:16 (interface, section
3.1) by a metal-only ECO on release 1.3's layout (run e5): eight spare
cells of the 1.3 placement are wired in, 15 nets are routed again on M1 to
M4, and every cell, every other wire and every layer from V4 up are those
of release 1.3 (ECO flows, sections 4 to 7).

11.1 What stays
---------------

Nothing changes at the pins. The ports, pin shapes and layers, pin order,
outline, power grid, clock tree and reserved M7 tracks are release 1.3's,
the abstract's 382 pins and its size equal release 1.2's and 1.3's
(``make lef-compare``), and the clocks, port budgets, constraints and
reset rules are unchanged. No cell was added, removed, moved or resized,
so the scan chains, their order and their polarity are release 1.3's
(section 6), and the test patterns of release 1.3 hold for every flop.
Placement and the base layers are unchanged, and a chip that holds
release 1.3's base masks takes release 1.4 by new masks for M1 to M4 and
V1 to V3 alone.

11.2 What an integrator of release 1.3 changes
----------------------------------------------

The views that change are the GDS (M1 to M4 and V1 to V3), the DEF, the
netlist (eight spare cells connected), the SPEF and the timing models,
and the abstract's obstructions on M1 to M4 near the register file. Take
them together from release 1.4's hand-off folder. The chip's own
identification of the block's release can now read PARAMS: software tells
1.4, 1.2 or 1.3, and 1.0 or 1.1 apart as the interface gives, and software
that read the holdover depth from bits 16:8 must take a 0 in bits 15:8 as
D = 256.

The figures that move are listed below against release 1.3.

=================================  ==============  ==============
Figure                             r18 (1.3)       e5 (1.4)
=================================  ==============  ==============
Worst setup slack (SS)             +41.0 ps        +41.0 ps
Worst hold slack (FF)              +12.5 ps        +12.5 ps
core_clk insertion, SS latest      277.2 ps        277.2 ps
core_clk skew                      57.6 ps         57.6 ps
axi_clk to core_clk skew           12.4 ps         12.4 ps
Full-load power (own, TT)          19.025 mW       19.025 mW
Idle power (own, TT)               3.094 mW        3.094 mW
Power (sign-off)                   89.72 mW        89.72 mW
Static IR drop, VDD and VSS        1.26%, 1.56%    1.26%, 1.56%
=================================  ==============  ==============

No figure of sections 3 to 8 moves beyond its last digit, so those
sections, which give run r18's figures, hold for release 1.4. The new
paths keep 67.6 ps of setup and 64.3 ps of hold at their worst (ECO
flows, section 6).

11.3 Spare cells used
---------------------

The eight spare cells that release 1.4 uses are listed in the ECO flows
document, section 5.3: spare_18_inv0, spare_18_nand1, spare_18_oai0 and
spare_18_inv1 of group 18, and spare_23_oai0, spare_23_inv0, spare_23_oai1
and spare_23_inv1 of group 23. The other 904 are as release 1.3 placed
and tied them, and ``scripts/spare_nearest.py`` on release 1.4's DEF no
longer lists the used ones.

12. Release 1.5
===============

Release 1.5 is a new layout of the same block (run r20, commit 66a2684)
that lowers the full-load power and folds release 1.4's revision field
into the sources, with REVISION 0x15 (interface, section 3.1). Its flops
are RVT where their paths allow, the spare flops are clocked only in test
and while the core is in reset, and the clock tree is built to a skew
bound of 65 ps (Milkwort-PTE physical design, section 10).

12.1 What stays
---------------

The ports, pin shapes and layers, pin order, outline, floorplan, power
grid, trunk and reserved M7 tracks are release 1.4's. The abstract's 382
pins and its size equal release 1.2's pin list and release 1.4's
hand-off LEF (``make lef-compare``), and the clocks, port budgets,
constraints and reset rules are unchanged.

12.2 What an integrator of release 1.4 changes
----------------------------------------------

Every view changes, since the placement and the tree are new: GDS, DEF,
netlist, SPEF, the timing models and constraints of the hand-off folder,
and the abstract's obstructions. Take them together from release 1.5's
hand-off folder. Software reads PARAMS = 0x00150002 and tells 1.5 from
the earlier releases as the interface gives. The figures that move are
listed below against release 1.4.

=================================  ==================  ==================
Figure                             e5 (1.4)            r20 (1.5)
=================================  ==================  ==================
Worst setup slack (SS)             +41.0 ps            +36.5 ps
Worst hold slack                   +12.5 ps            +13.2 ps
core_clk insertion, SS latest      277.2 ps            317.0 ps
core_clk mean insertion, SS        233.9 ps            263.7 ps
core_clk skew                      57.6 ps             73.8 ps
axi_clk to core_clk skew           12.4 ps             38.7 ps
Full-load power (own, TT)          19.025 mW           17.628 mW
Idle power (own, TT)               3.094 mW            2.735 mW
Power (sign-off)                   89.72 mW            88.49 mW
Static IR drop, VDD and VSS        1.26%, 1.56%        1.26%, 1.56%
Scan flops                         16,052              16,054
core_clk chain length              1,209 to 1,211      1,211
=================================  ==================  ==================

The chip's tree must balance core_clk to the new insertion delays
(section 3.2): the mean arrival at SS is 29.8 ps later than release 1.4's,
and the port budgets count from it. The test patterns change with the
chains: each core_clk chain now holds 1,211 flops and every chain's
output stays inverted (section 6).

12.3 Spare cells
----------------

Each of the 58 spare groups (57 in releases 1.3 and 1.4) holds a clock
gate for its two flops, ``spare_GG_clkgate``, whose SE is test_mode and
whose ENA is the core's synchronous reset. The spare flops therefore
shift with their chains in test, load their tied D while the core is in
reset, and stop once it runs. A metal-only fix that needs one of them
clocked in function moves its clock pin or its gate's enable, as the ECO
flows document gives (section 5.5 there). No spare cell is used in
release 1.5.

13. Release 1.6
===============

Release 1.6 is a new layout of the same block (run r22, commit 35519d9)
with REVISION 0x16 and PARAMS 0x00160002 (Milkwort-PTE interface, section
3.1). The combined offset takes one step a frame from the C in force and
settles at the weighted mean of its packet inputs, however far apart they
lie. HOLD_FREQ reads the FR of the channel's last tracking update
outside holdover and until a read-back ends. A line phase word written in
the cycle in which the estimator takes its reference's phase is measured
at the next visit. The own clock check takes the axi_clk to core_clk skew
over both ends of every crossing path (section 3.3).

13.1 What stays
---------------

The ports, pin shapes and layers, pin order, outline, floorplan, power
grid, trunk and reserved M7 tracks are release 1.5's, since the settings
and scripts of the layout are unchanged, and the pin order check passed on
r22's final DEF. The trunk's buffers were placed again within 0.4 um of
release 1.5's places. The clocks, port budgets, constraints and reset
rules are unchanged. The abstract's 382 pins and its size equal release
1.2's pin list (``make lef-compare`` on r22's hand-off LEF); release 1.5's
hand-off LEF was not compared.

13.2 What an integrator of release 1.5 changes
----------------------------------------------

Every view changes, since the placement and the tree are new: GDS, DEF,
netlist, SPEF, the timing models and constraints of the hand-off folder,
and the abstract's obstructions. Take them together from release 1.6's
hand-off folder. Software reads PARAMS = 0x00160002 and tells 1.6 from
the earlier releases as the interface gives (Milkwort-PTE interface,
section 3.1). Software can see two changes of behaviour.

* COMBINED_OFFSET_LO and COMBINED_OFFSET_HI read a C that steps once a
  frame and settles at the floor of the packet inputs' weighted mean
  (Milkwort-PTE functional specification, section 3.5.5), where release
  1.5's could alternate between two series of values, or walk away from
  that mean when the inputs lay far apart.
* HOLD_FREQ reads the FR of the channel's last tracking update outside
  holdover and while the records are read back (Milkwort-PTE functional
  specification, section 3.7, and Milkwort-PTE interface, section 3.3),
  where release 1.5's specification defined it only from the entry to
  holdover on.

The chip's tree must balance the clocks to the new insertion delays
(section 3.2): at SS the mean arrival is 5.9 ps earlier than release
1.5's on core_clk, 10.0 ps on axi_clk, 2.6 ps on ts_clk and 15.7 ps on
syn_clk, and the port budgets count from it. A skew of less than 8 ps
between the core_clk and axi_clk pins is covered by the sign-off (section
3.1).
The test patterns change with the chains: chains 0 to 10 now hold 1,224
flops and give the bits shifted in, and chain 11 holds 1,217 and gives
their complement (section 6). The figures that move are listed below
against release 1.5.

=================================  =====================  =====================
Figure                             r20 (1.5)              r22 (1.6)
=================================  =====================  =====================
Worst setup slack (SS)             +36.5 ps               +30.5 ps
Worst hold slack                   +13.2 ps               +8.9 ps
core_clk insertion, SS latest      317.0 ps               307.5 ps
core_clk mean insertion, SS        263.7 ps               257.8 ps
core_clk skew                      73.8 ps                74.1 ps
axi_clk to core_clk skew           38.7 ps (endpoints)    53.5 ps (both ends)
Full-load power (own, TT)          17.628 mW              17.881 mW
Idle power (own, TT)               2.735 mW               2.843 mW
Power (sign-off)                   88.49 mW               88.67 mW
Static IR drop, VDD and VSS        1.26%, 1.56%           1.26%, 1.56%
Scan flops                         16,054                 16,203
core_clk chain length              1,211                  1,217 to 1,224
Standard-cell area                 11,691 um2             11,868.4 um2
=================================  =====================  =====================
