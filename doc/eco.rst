.. ==========================================================================
.. eco.rst  ECO flows of the pte level
.. ==========================================================================

====================================
Milkwort-PTE ECO flows
====================================

A late change reaches a signed-off layout in one of two ways. The
all-layer ECO adds, removes and places cells and routes on every layer,
as release 1.2 did on release 1.1 (sections 1 to 3). The metal-only ECO
wires in spare cells that the base layers already hold and reroutes only
the nets whose pins change, on the fewest metal layers, as release 1.4
does on release 1.3 (sections 4 to 7). In both, the frozen release's
sources and scripts stay as they are, the RTL, model and case changes are
a patch in ``eco/`` that make applies to a copy, the ECO is a scripted
stage on the frozen release's final database, and the ECO has a sign-off
configuration of its own.

Release 1.2 adds one interrupt, IRQ_STATUS bit 24, which every dropped
record sets (interface, section 3.1). The change is made as a functional
ECO on the final database of release 1.1 (run r17, layout commit
9c910f2), so the clock tree, hold repair and power of 1.1 carry over. The
sources and scripts of 1.1 stay as they are. make builds the 1.1 database
first, and the ECO works on a copy of it.

From release 1.3 the change is part of the sources, and the patch, the
make targets and the sign-off configuration of 1.2 are gone from the
project. Release 1.2 rebuilds from commit e2e676b, where they stand
(README, section 5). ``scripts/eco_cones.py``, ``scripts/eco_design.py``
and ``flow/release_eco.tcl`` stay as the project's all-layer ECO flow.
Sections 1 to 3 describe the flow as release 1.2 ran it.

From release 1.5 release 1.4's change is part of the sources as well,
with REVISION 0x15, and its patch, make targets and sign-off configuration
are gone. Release 1.4 rebuilds from commit 6a0ee20 (README, section 5).
``scripts/eco_spares.py``, ``scripts/eco_splice.py``,
``scripts/eco_layers.py``, ``flow/spare_route.tcl``,
``flow/spare_timing.tcl`` and ``flow/def_to_db.tcl`` stay as the project's
metal-only flow. Sections 4 to 7 describe it as release 1.4 ran it, and
section 5.5 gives what a fix on release 1.5's spare flops must change.

1. Change
=========

1.1 RTL
-------

The register file takes drop_pulse into bit 24 of its interrupt events,
and IRQ_ENABLE accepts bit 24. drop_pulse is a register of R1, which keeps
its last value while R1's clock is off, so the event takes the pulse only
when R1 was clocked on the edge that made it. A new register,
ingest_clocked, holds R1's gate enable of that edge.

The patch ``eco/release_1.2.patch`` holds these lines with the model, its
tests and the case generator. make applies it to a copy of the RTL, model
and tests in ``build/release_1.2/src``, generates the cases there, and
synthesizes the copy with the 1.1 script and settings. The locked
testbench runs unchanged. It reads its cases from ``tests/cases/`` under
the name of its test, so the release 1.2 design description names each
test by the path from there to the copy's cases, such as
``+test=../../build/release_1.2/src/tests/cases/axi``.

1.2 Registers
-------------

Synthesis keeps every register bit of the RTL, so the 1.1 layout already
holds both bit-24 registers, each with a next state that never leaves 0.
Both are scan flops in a chain, and both already feed irq and the register
read. The ECO changes their data inputs and adds ingest_clocked. The
registers and their clocks are listed below.

=================================  ==============  ========================================  ===========
Register                           Cell            Clock leaf                                Arrival, SS
=================================  ==============  ========================================  ===========
u_regs.irq_status[24]              SDFHx1, R       clknet_leaf_24_core_clk_ungated           262.3 ps
u_regs.irq_enable[24]              SDFHx1, R       clknet_leaf_0__017203_, behind the        306.9 ps
                                                   IRQ_ENABLE write clock gate
u_regs.ingest_clocked (new)        SDFHx1, R       clknet_leaf_24_core_clk_ungated           262.4 ps
=================================  ==============  ========================================  ===========

The arrivals are those of run e3 with the sign-off parasitics (``make
clock-tree``), where the tree's sinks arrive from 248.0 to 318.2 ps and
the eight registers of the leaf of ingest_clocked from 262.3 to 266.2 ps.

ingest_clocked takes the clock net of the nearest 1.1 register that shares
its clock in the new netlist, irq_status[24], 2 um away, so it hangs on an
existing leaf of the ungated register tree and the tree gains no buffer.
It joins the scan chain of that leaf ahead of irq_status[24]: it takes that
flop's scan input and enable, and its output becomes that flop's scan
input. Its chain grows by one flop and keeps every other flop in order. A
flop out of scan would leave its output untestable and the bit-24 gate
behind it, so the chain was preferred.

1.3 Cells
---------

``scripts/eco_cones.py`` compares the layout's netlist with the
synthesized netlist of the patched RTL, register by register. Every net
carries a signature, its value in 4,096 random states of the registers and
inputs in functional mode. A register whose next state differs has
changed. Where only its data differs, a SAT proof decides, since the data
may differ only while its clock gates are shut. The script copies each
changed register's new cone into the layout down to the first nets that
the layout already carries. A layout net stands in for a new net only when
a SAT proof shows them equal, with the nets below already matched as cut
points, and among those the one whose driver lies nearest the patch is
taken. The edits of the 1.1 layout are listed below.

=================================  ==========================================================
Pin                                Edit
=================================  ==========================================================
u_regs.irq_enable[24]/D            moves from its tie-low cell to the net that carries write
                                   data bit 24 with reset to the other registers
u_regs.irq_status[24]/D            three new cells (AND2, NOR2, OA331) on existing nets: its
                                   own output, the IRQ_STATUS write decode, write data bit
                                   24, drop_pulse, ingest_clocked and the reset
u_regs.ingest_clocked/D            one new OR2 of the reset and REGION_ENABLE bit 0
=================================  ==========================================================

Cells that drove the moved data pins in 1.1, and any cell whose only loads
were among them, are then dead and are removed. The script also proves
that no other register, macro input or output changes. 41 registers whose
clock gating synthesis arranged differently were proved unchanged.

2. Layout
=========

``flow/release_eco.tcl`` runs twice on a copy of release 1.1's final
database. The first pass works as follows.

1. Global routing starts incrementally, and the edit list is applied.
2. Dead cells are swept by query.
3. Each new cell is put at the centre of the 1.1 cells on its data nets.
   Fillers give up the sites around it, and every 1.1 cell is locked
   through legalization, so that only the new cells move. The fillers are
   placed again.
4. The new flop joins its scan chain.
5. Each net whose pins changed loses its wires, global routing ends
   incrementally, and the detailed router routes them.
6. The pins of the edit and every path through the routed nets are timed
   in functional mode on the kit's extraction at SS and FF. A hold miss
   below 6 ps gets a delay cell before its endpoint, which is placed and
   routed in the same way.

The second pass times the same pins and nets in shift mode. The ECO starts
only when the rebuilt 1.1 final DEF has the SHA-256 of run r17's
(``eco/release_1.1_def.sha256``), the database on which the edit list was
made and reviewed. The ECO's database then takes the place of the fill
stage's in a flow variant of its own, whose final report and GDS merge are
the flow's.

3. Sign-off
===========

The ECO's sign-off configuration, ``signoff/pte_eco.toml``, has the limits
of release 1.1, reads the patched sources, and compares the result with
the 1.1 final DEF. Its frozen keeps are ports, pins, pin order, outline,
placement and the clock tree. The exceptions are the new register, a new
sink of the tree, and the two dead cells. Fillers are not compared.

The ECO's own targets are listed below, beside every target of release
1.1.

=================================  ==============================================
Target                             Bound
=================================  ==============================================
Cells moved                        0 (sign-off goal)
Cells removed                      only dead cells (frozen placement)
Cells added                        at most 60 (sign-off goal)
Release 1.1 targets                every figure of the README's targets table
=================================  ==============================================

4. Metal-only ECO: change
=========================

Release 1.4 adds the read-only field REVISION to PARAMS bits 23:16, which
reads 0x14 (interface, section 3.1). It is made as a chip team makes a
change after the base masks are cut: on the final database of release
1.3 (run r18, layout commit 990f7f3), every cell stays as and where it
is, and spare cells of the 1.3 placement (physical design, section 9) are
wired in by the metal layers alone.

4.1 RTL
-------

PARAMS is a constant of the register file. The patch sets REVISION to
0x14 and keeps bits 15:0. The ninth bit of the holdover depth D = 256,
which reached bit 16 in releases 1.0 to 1.3, no longer does, so three
bits of the register read change: bit 16 falls to 0, and bits 18 and 20
rise to 1. The register file answers a read in its DECODE state by
loading the read value into response_data, so the registers that change
are response_data[16], [18] and [20], and only in the state in which
they load PARAMS. That condition, P, is the AND of 18 register values:
the state is DECODE, the access is a read, and the word address is 1
(address bits 15:2). Under P, bit 16 loaded 1 and now loads 0, and bits
18 and 20 loaded 0 and now load 1. Off P each register loads what it
loaded in release 1.3.

The patch ``eco/release_1.4.patch`` holds this line with the model, its
tests and the case generator. make applies it to a copy of the RTL, model
and tests in ``build/release_1.4/src``, generates the cases there, and
synthesizes the copy with the 1.3 script and settings, as release 1.2 did.

4.2 Changed registers
---------------------

``scripts/eco_cones.py`` compares release 1.3's final netlist with the
synthesized netlist of the patched RTL. The 4,096-state signatures of
the 1.2 flow do not reach P, whose 18 register values occur together in
one random state of 262,144, and left every register equal. With
``--prove-all`` each of the 15,950 registers that both netlists hold is
proved with the SAT solver, and an undecided proof fails the run. The
spare flops, which the patched netlist lacks, are left out
(``--spares``). Exactly response_data[16], [18] and [20] differ. The cone
list that the script also writes, 47 new cells, is what an all-layer ECO
would add, and is not used.

5. Metal-only ECO: mapping onto spare cells
===========================================

5.1 Logic
---------

No layout net carries P. ``scripts/eco_spares.py`` proves P to be a cube
of the 18 register values and searches the read path for nets that each
imply part of it. Four pairs of layout nets have P as their AND. Only one
pair lies wholly on M1 to M4, and a net that the ECO touches loses its old
wires and is routed again, so a net with wires above M4 would change those
masks too. The pair is _066704_ (state DECODE, a read and address bits
15:8 zero) and _049135_, whose complement holds address bits 7:2. The
complement of P takes two spare cells:

* an INVx1 gives the complement of _049135_ on eco14_select_in0;
* a NAND2x1 of that and _066704_ gives the complement of P on
  eco14_select.

Each changed register takes an OAI21x1 and an INVx1 of one group, and
loads t under P and its old data D otherwise:

=========================  ================================================  ======================
Register, value under P    Cells                                             A2 of the OAI21
=========================  ================================================  ======================
0, now 1 (bits 18, 20)     INV on D, then OAI21 (A1 = not P, A2 = not t,     group's tie-low
                           B = not D) to the D pin                           (not t = 0)
1, now 0 (bit 16)          OAI21 (A1 = not P, A2 = t, B = D), then INV to    group's tie-low (t = 0)
                           the D pin
=========================  ================================================  ======================

A2 stays on the group's tie-low net, where the spare plan put it. The
other form, an AOI21 on P, would tie A2 high for all three registers. It
was routed first with each group's TIEHIx1 as the 1, and sign-off's frozen
check then counted the two TIEHIx1 cells as added cells, because release
1.3's netlist holds each TIEHI with no connection at all (run e5). A
constant 1 now comes from an unused NAND2x1 of the group, whose inputs stay
tied low and which the 1.3 netlist holds. ``eco_spares.py`` takes the form
whose A2 pins all stay low when one exists, then the fewest cells. It
proves, against the synthesized netlist of the patched RTL, that every
changed register of the edited layout has the new next state.

5.2 Bits wired
--------------

Only the three bits that change are wired. The alternative wires all
eight REVISION bits through a gate each now, each with its value on a
tie, so that a later release changes its code by moving A2 pins alone.
With one gate master for all bits and INVx1 as the only inverter, that
took 18 spare cells from groups 10, 18, 22, 23 and 29, 5.5 to 31.5 um from
the registers. Routed on M2 to M4 with every other wire held, it left 14
violations after seven rounds (run e4): 6 between a long data net and its
own return net, and 8 shorts against held wires. It was not tried with M5,
with other gate mixes (groups 18 and 23 together hold eight two-level
gates), or with NAND2 and NOR2 cells as inverters. The three-bit ECO
routes clean on M1 to M4.

A later release changes a wired bit by moving its A2 pin within its group,
on M1 to M3. Every A2 now sits on tie-low, so each such move goes to a 1,
which takes an unused NAND2 of the group (group 18 keeps one, group 23
two).
Each other bit that it changes takes a two-level gate and an inverter and
one more branch of eco14_select. Groups 18 and 23 have no INVx1 left, so
with the present mapper the inverter comes from group 17, 22 or 12, 26 to
34 um from the registers, unless the mapper learns to use a NAND2 or NOR2
with joined inputs.

5.3 Spare cells
---------------

``eco_spares.py`` takes the unused spare cells of the rules of
``scripts/spare_nearest.py``. The OAI21 and INV of a register come from
one group, nearest pairs first over all registers. The gates of the
complement of P are the nearest to their inputs' drivers and the
registers. The cells used are listed below with their Manhattan distance
from the register they serve, or for the gates of P from the registers'
centre.

=================  ===========  ========  ===================================
Spare cell         Master       Distance  Role
=================  ===========  ========  ===================================
spare_18_inv0      INVx1        7.38 um   complement of _049135_
spare_18_nand1     NAND2x1      10.16 um  complement of P on eco14_select
spare_18_oai0      OAI21x1      6.34 um   response_data[16], to the INV
spare_18_inv1      INVx1        7.40 um   response_data[16], to the D pin
spare_23_oai0      OAI21x1      20.66 um  response_data[18], to the D pin
spare_23_inv0      INVx1        21.55 um  response_data[18], on D
spare_23_oai1      OAI21x1      21.84 um  response_data[20], to the D pin
spare_23_inv1      INVx1        22.46 um  response_data[20], on D
=================  ===========  ========  ===================================

Group 18 lies beside response_data[16]. Its two OAI21 cells could serve
two bits, but its two INV cells go to P and bit 16, so bits 18 and 20
take group 23, the next group with two OAI21 and two INV cells, 20 um
away.

5.4 Nets
--------

The edit list moves 23 pins and creates 8 nets, and names no instance to
create, remove, move or resize. 15 nets change and are routed again:

* of release 1.3: _066704_ and _049135_, which gain a spare input; the
  data nets of the three registers (_067215_, _067547_, _067587_), which
  now end at a spare input; and the tie nets spare_18_low and
  spare_23_low, which lose the pins that leave them;
* new: eco14_select_in0, eco14_select, and the two nets of each register
  between its cells and its D pin.

5.5 Spare flops from release 1.5
--------------------------------

From release 1.5 the two spare flops of a group are clocked through the
group's own clock gate, ``spare_GG_clkgate`` (ICGx1), whose ENA is on the
core's synchronous reset and whose SE is on test_mode, so that they shift
in their chains in test and are not clocked once the core runs (physical
design, section 10.2). A fix that needs a flop clocked in functional mode makes
one of two pin moves, both on M1 to M3 within the group.

* One flop. Its CLK moves from ``spare_GG_clock`` to the net on the
  gate's own CLK pin, the regional net that reaches the group. The other
  flop stays behind the gate. The flop's clock then arrives one gate
  earlier than in test, about as early as the registers around it, and
  its arrival must be timed against the skew of the sign-off run.
* Both flops. The gate's ENA moves from the reset to a constant 1 taken
  from an unused NAND2 of the group with both inputs on the tie net, as
  release 1.4 took its 1 (section 5.2). Both flops then run whenever
  their region runs, at about 1.2 uW each in full load, and the clock
  arrival stays as signed off.

A TIEHI must not serve as the 1, because sign-off counts a TIEHI that
gains a connection as an added cell. The spare check's ``--used`` option
lets listed gate and tie pins leave their planned nets, but it still holds
every spare flop's CLK to its group's gate and every gate's ENA to the core
reset, so a fix of this kind extends the check first.

6. Metal-only ECO: layout
=========================

The ECO starts only from a database whose final DEF, final netlist and
final constraints have the SHA-256 of run r18's (``eco/release_1.3.sha256``),
the database on which the edit list was made and reviewed. Any change of
release 1.3's sources therefore stops the ECO rather than carrying it to
another layout. ``flow/spare_route.tcl`` then works in a
scratch session on that DEF:

1. The edit list is applied. A line other than a pin move or a new net
   stops the session, and so does a change of the instance count.
2. Each changed net loses its wires.
3. Every other net is held: it is made special, with each of its wire and
   via shapes as a special shape at the same place. The router moves
   neighbours and clock trunks of ordinary nets, fixed wires included,
   but never special wiring.
4. Global and detailed routing run on the changed nets alone, on M2 to M4,
   with pins reached through V1 as in the flow. A routing violation left
   at the end, or an antenna violation on a changed net, stops the ECO.

``scripts/eco_splice.py`` then copies release 1.3's final DEF line for
line and takes each changed net's entry, pins and wiring, from the scratch
DEF, so that every other net's wires and vias are exactly those of run
r18. It stops when the two DEFs differ outside their nets (a cell or pin
moved). The spliced DEF takes the place of the fill stage's database in
a flow variant of its own, whose final report and GDS merge are the
flow's. No repair runs: a setup or hold miss on the new paths would be
mended with a spare buffer or by the route, or listed.

``make eco-timing`` extracts the ECO's layout and times the worst setup
and hold path through each used spare cell's output and each rerouted net,
in both modes at SS and FF, one corner a session.

7. Metal-only ECO: sign-off
===========================

The configuration ``signoff/pte_eco.toml`` has the limits of release 1.3,
reads the patched sources and compares the final DEF with release 1.3's.
Its frozen keeps are ports, pins, pin order, outline, placement, base
layers and the clock tree, with no exception. Its layers key holds every
layer from V4 to V9, M5 to M9 included, to release 1.3's wires, vias and
fill, so that only M1 to M4 and V1 to V3 may change. The ECO's own
targets are listed below, beside every target of release 1.3.

=================================  ==============================================
Target                             Bound
=================================  ==============================================
Cells added, removed, moved,       0 each (sign-off goals)
resized
Nets rerouted                      at most 15, the plan's count (sign-off goal)
Layers changed                     M1 to M4 and V1 to V3 alone (frozen layers,
                                   ``scripts/eco_layers.py``)
Spare cells                        those of the edit list wired as listed,
                                   every other one as placed and tied
                                   (``make own-spares``)
Release 1.3 targets                every figure of the README's targets table
=================================  ==============================================

``scripts/spare_check.py --used`` reads the edit list: each listed pin of
a used spare cell must be on its listed net, the used cells' other inputs
stay on their group's tie-low net, and every other spare cell stays as
placed, tied, with its outputs unloaded. A used cell that the list omits
fails the tie item, and a listed cell left tied fails the item "used as
listed".
