.. ==========================================================================
.. r03.rst  Clock tree trials and first routed layout
.. ==========================================================================

=========================================
Run r03: clock tree and first routed run
=========================================

1. Clock tree trials
====================

The trunk of ``flow/cts.tcl`` was first built with the tree builder given
the ungated branch, each regional gate output and each of the 655 leaf
clock gate outputs as separate nets. Each net then got a tree of its own,
and the trees were not balanced against each other:

.. code-block:: text

   Clock net "core_clk_ungated"  Latency 118.2 - 142.7 ps
   Clock net "_017165_"          Latency 149.5 - 152.8 ps   (ingest gate)
   Clock net "_017162_"          Latency 247.1 - 261.9 ps   (filter gate)
   Clock net "_017266_"          Latency 41.0 - 41.1 ps     (a leaf gate)

Registers behind a leaf gate were clocked 200 ps before their neighbours,
and hold repair after the tree stopped at its buffer limit:

.. code-block:: text

   Max buffer count reached: hold repair stopped after inserting 16226 buffers

The builder was then run on core_clk as a whole, with the root, hub and
branch buffers of the trunk set dont_touch. It kept the trunk and balanced
every branch below the hub, leaf gates included. The tree cells were
restricted to LVT buffers, and the six regional gates, which synthesis had
taken in RVT, were swapped to LVT. That brought the largest register
latency at SS from 357 ps to 285 ps before routing.

The ungated region and axi_clk still came early, because the register
region lies near the hub and axi_clk has no trunk. ``flow/cts_repair.tcl``
now pads each of them with delay buffers at its root against the mean of
the regions it meets. The SRAM clock pins, which first went on the nearest
leaf net and then arrived 10 to 63 ps after their region's registers, go
one buffer higher up the tree.

2. First routed layout
======================

The flow ran to GDS. Setup and hold below were read on the final database
with extracted parasitics at SS and FF.

=============================  ==========================
Item                           r03
=============================  ==========================
Setup WNS, core_clk            +66.9 ps
Hold WNS                       -15.9 ps (FF, ingest to filter)
Global routing overflow        0 (4 edges at capacity)
Router violations              12
Standard cells (no fill, tap)  92,490
Standard-cell area             13,446 um2
=============================  ==========================

Every router violation was an M4 spacing fault at the lowest pin
(``rd_out[0]``) of a window that sat directly on the window below it:

.. code-block:: text

   Metal Spacing  net:_016044_ inst:g_window\[1\].u_window.u_sram.u_macro
                  bbox = (18.8560, 112.6080) - (18.8800, 112.6560) on Layer M4
   12 pins can be entered only through a routing blockage or too near one

The floorplan now leaves two rows (0.54 um) between the windows of a
column. The hold misses were left to the next run.
