.. ==========================================================================
.. r09.rst  Reset fixes and SRAM clock buffers
.. ==========================================================================

===========================================
Run r09: reset fixes and SRAM clock buffers
===========================================

1. Change
=========

r09 is the layout of commit f0d31f5. Against r08 it carries three
changes:

* the reset synchronizer's test-mode bypass feeds only its first settle
  flip-flop, and the AXI slave reads the core reset's settled status on
  axi_clk (review findings 20 and 21, commit 0ca8c8a);
* the ECO's slew round lifts the case analysis on test_mode and scan_en,
  whose nets repair had skipped as constants (commit 01155ec);
* each SRAM gets its own clock buffer after the tree (the clock trials,
  run c1).

The flow ran from synthesis to the GDS. The sign-off run was stopped
after 44 minutes, with every check but mutants ended, because r11 was
ready.

2. Results
==========

The lines of the run that changed against r08 are listed below.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 822 s
           fail pending/reset/core_rst_n: nothing fails under the pending row
   FAIL  electrical   12 of 15 items passed, 904 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ts_rst_n
           fail pending/slew/func/SS: nothing fails under the pending row
           fail pending/slew/shift/SS: nothing fails under the pending row
   PASS  slack        42 of 42 items passed, 908 s
   FAIL  exceptions   2 of 3 items passed, 1973 s
           fail paths: 3 of 31 exceptions match no path in any mode:
                set_max_delay at constraints/pte_func.sdc:112, 113, 114
   PASS  clocks       25 of 25 items passed, 1973 s
   OPEN  ir           0 of 2 items passed, 2032 s
           fail drop/VDD: 5.5863 % (at most 3)
           fail drop/VSS: 59.605 % (at most 3)
   PASS  gatesim      22 of 22 items passed, 2288 s
   PASS  drc          3 of 3 items passed, 2623 s

lock, placement, size, structure, grid, design, lvs, parasitics,
corners, equiv, power, routing, bench, macros, constrained, sdc, rtl and
coverage passed as well.

3. Diagnosis
============

The reset crossing and both slew items pass, so their pending rows were
removed. Two new failures followed from the changes. The three
reset-to-output bounds of the func constraints had matched only the paths
through the synchronizers' test-mode bypass, which no longer reaches the
port gating, so they were removed (commit 2f5e386). Setup repair after the
tree removed the slew buffer behind ts_rst_n, which left the pin on the
synchronizers' clear logic. The ECO now buffers every input that reaches
a cell other than a buffer (commit 9262bb4). Static IR drop is unchanged,
since the grid is r08's.

4. Not checked
==============

The mutants check and the project's own checks were not run on r09.
