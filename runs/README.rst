.. ==========================================================================
.. README.rst  Layout runs of the pte level
.. ==========================================================================

=====================
Milkwort-PTE runs
=====================

1. Runs table
=============

Every layout run is listed below with the stage it reached. Slack is at the
SS corner in functional mode, from the flow's own timing unless the row
names a sign-off run. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed instances
   * - r01
     - b04be9c
     - global placement (failed)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - r02
     - b1d7b6e
     - detailed placement
     - -25.6
     - -0.04
     - -11.6 (ideal clocks)
     - not routed
     - not routed
     - 12,100
     - 75,399 cells, 4,445 taps, 20 macros

2. Records
==========

The runs that decided something have a short record each.

* ``r01.rst``: first placement of the full RTL, stopped by the scan swap.
* ``r02.rst``: first full placement at two DPLL channels.
