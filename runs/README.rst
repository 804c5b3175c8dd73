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
