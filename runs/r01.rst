.. ==========================================================================
.. r01.rst  First placement of the full RTL
.. ==========================================================================

==========================
Run r01: scan swap failure
==========================

The first run of the full RTL (four DPLL channels, commit b04be9c) stopped
at the start of global placement, in the scan swap hook:

.. code-block:: text

   The error arose in flow/scan_swap.tcl, line 57.
   Error: global_place_skip_io.tcl, 4 dbInst_getMaster: the object was destroyed.

The hook walked a list of every instance taken before its edits, and while
it moved the synthesized leaf clock gates onto scan_en it removed their tie
cells. A tie cell that came later in the list was then visited after it had
been removed. The trial netlist had no inferred clock gates, so the fault
had not shown before.

The hook now collects the clock gates first and removes the unused tie cells
after the walk. Synthesis of this run gave 83,542 cells and 17,887
registers at four DPLL channels, which set the channel count of r02.
