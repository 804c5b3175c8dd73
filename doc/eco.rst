.. ==========================================================================
.. eco.rst  Release 1.2 functional ECO
.. ==========================================================================

====================================
Milkwort-PTE release 1.2 ECO
====================================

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
and ``flow/release_eco.tcl`` stay as the project's functional-ECO flow: a
later all-layer fix takes them with targets of its own, and a metal-only
fix starts from the spare cells of release 1.3 (physical design, section
9). This document describes the flow as release 1.2 ran it.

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
