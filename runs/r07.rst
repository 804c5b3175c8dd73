.. ==========================================================================
.. r07.rst  Layout of the gated RTL, and the second whole sign-off run
.. ==========================================================================

=====================================
Run r07: gated RTL, whole sign-off
=====================================

1. Change
=========

The run was meant to lay out the RTL of commit b1a7ad6, which gives the
phase path and the register banks load enables that synthesis can gate.
Synthesis ran on it (62,836 cells, 15,950 registers, 9,497 gated bits
against 4,376), but the flow kept its database of the earlier netlist,
because the Makefile tells the flow that 1_2_yosys.v is old. The layout
of r07 is therefore r06's netlist again, with the second ECO of commit
2557b78. The sign-off run on it (commit 57dac4e) was stopped once the
staleness was found, before its rtl, equiv, gatesim, mutants and drc
checks had ended.

2. Results
==========

The checks that ended gave the items below. They judge r06's netlist
with the second ECO.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, coverage,
         bench, parasitics, slack (42 of 42), corners, macros, routing,
         power, exceptions, clocks, constrained, sdc
   FAIL  crossings    5 of 7 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst hold22988/A 0.349 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.1863 % (at most 3)
         fail drop/VSS: 93.316 % (at most 3)

The second ECO gave every scan output a port buffer, so port_buffers
passed, but the slew misses stayed: the ECO's own extraction keeps these
nets under the limit, so its slew repair does not see them.

3. Fix
======

The floorplan stage now removes the flow's netlist database with its own
results (commit 31984d6), and r08 lays out the gated RTL.
