.. ==========================================================================
.. r07.rst  Layout of the gated RTL, and the second whole sign-off run
.. ==========================================================================

=====================================
Run r07: gated RTL, whole sign-off
=====================================

1. Change
=========

The RTL of commit b1a7ad6 gives the phase path and the register banks load
enables that synthesis can gate, and fixes the line timeout. Synthesis
fell from 71,030 to 62,836 cells, with 15,950 registers, and gated 9,497
bits where it had gated 4,376. The whole flow ran again from synthesis
through the ECO stage of commit 2557b78 to the GDS, in 4 min 17 s on
8 threads, and the sign-off command ran on the result (commit 57dac4e).

2. Results
==========

The sign-off run gave the items below.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, coverage,
         bench, parasitics, slack (42 of 42), corners, macros, routing, power
   FAIL  crossings    5 of 7 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst hold22988/A 0.349 ns (at most 0.32)

The project's own checks on the same layout are listed below.

==============================  ===========================  ==========
Check                           Figure                       Result
==============================  ===========================  ==========
core_clk insertion delay        304.7 ps (late, SS)          pass
core_clk skew                   73.6 ps                      pass
Trunk balance                   0.6 ps                       pass
Gate enable setup slack         +591.6 ps                    pass
axi_clk to core_clk skew        25.5 ps                      pass
Reserved M7 tracks              0 shapes on 1,070 tracks     pass
SLVT share                      3.9%                         pass
Scan shift                      16 of 16 chains              pass
Four-state reset run            0 of 1,479 samples unknown   pass
Idle power, routed netlist      32.3% of full load           fail
==============================  ===========================  ==========

3. Diagnosis
============

The reset crossing check fails on every core register behind the
synchronous reset. The netlist joins the raw core_rst_n pin into that
reset's logic: an OA222 takes the inverted pin beside the settle flop's
output, so the pin reaches register data pins without a flop between.
The RTL has no such path. It appeared once the test-mode multiplexer was
taken off the synchronous reset, and synthesis then used the pin, which
clears the synchronizer, in the reset logic.

The slew misses are on the scan input buffers' input nets and on a few
repair buffers. The ECO's own extraction puts them under the limit, so its
slew repair does not see them. The scan input buffer is placed near its
load rather than at its pin, so the pin's long wire is driven by the
outside driver.

The idle power of the routed netlist, 32.3% without extracted parasitics,
is above the synthesized netlist's 26.0% because the clock tree's buffers
under the running regions now count.

4. Still unchecked
==================

Static IR drop on this layout was still running when the record was
written; the grid is that of r06.
