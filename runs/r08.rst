.. ==========================================================================
.. r08.rst  Layout of the gated RTL
.. ==========================================================================

==============================
Run r08: layout of gated RTL
==============================

1. Change
=========

The flow's netlist database is rebuilt with the netlist (commit 31984d6),
so this is the first layout of the RTL of commit b1a7ad6, whose register
banks have load enables that synthesis can gate. Synthesis gave 62,836
cells and 15,950 registers. The outline follows the smaller netlist:
202.176 x 155.520 um. The flow ran from synthesis to the GDS, ECO
included, in 5 min 13 s on 10 threads.

2. Results
==========

The sign-off run on r08 (commit 5d258b3) gave the items below by the time
this record was written.

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, equiv, lvs,
         coverage, parasitics, slack (42 of 42), corners, rtl
   OPEN  crossings    6 of 7 items passed (reset/core_rst_n listed)
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst _089925_/A1 0.4425 ns (at most 0.32)
   PASS  power, macros
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.5123 % (at most 3), 38.6 mV at u_estimator.u_state_offset.u_macro
         fail drop/VSS: 59.699 % (at most 3), 418 mV at g_window[3].u_window.u_sram.u_macro

The project's own checks on r08 are compared with r06 below.

==============================  ================  ================
Check                           r06               r08
==============================  ================  ================
core_clk insertion delay        304.7 ps          373.1 ps (miss)
core_clk skew                   73.6 ps           126.8 ps (miss)
Trunk balance                   0.6 ps            0.7 ps
Gate enable setup slack         +591.6 ps         +571.8 ps
axi_clk to core_clk skew        25.5 ps           28.8 ps
Idle power, routed netlist      not measured      19.2%
SLVT share                      4.3% (placed)     3.7%
Reserved M7 tracks              0 faults          0 faults
Scan shift                      16 of 16          16 of 16
Utilization outside macros      51.5%             51.2%
==============================  ================  ================

3. Diagnosis
============

The gated RTL more than doubled the leaf clock gates, and the tree builder
puts each one on its own branch below its region's gate. The deepest
branches now reach 373 ps, and the spread across regions grew to 127 ps.
The next run should bound the leaf gates' branch depth in the tree builder
or place the leaf gates with their registers, before the clock targets
are met again. Idle power fell from 26.0% on the synthesized netlist to
19.2% on the routed one, where the regional trees of the running regions
are buffered.

4. Not finished
===============

The clocks, drc, mutants and gatesim checks of the sign-off run had not
ended when the record was written.
