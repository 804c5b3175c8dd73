.. ==========================================================================
.. t8.rst  Hold repair margins derived per stage
.. ==========================================================================

==================================================
Trial t8: derived hold margins
==================================================

1. Change
=========

t8 is commit 929ddf7: t4's layout recipe with the hold repair margins of
``flow/hold_margins.mk`` at 13 ps after the tree, 12 ps after global
routing and 6 ps in the ECO, in place of 20, 20 and 5 ps. The derivation is
in the physical design notes (section 6.4). It ran from t4's tree stage
inputs to the GDS in 4 min 40 s on 8 threads.

2. Results
==========

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 13 -repair_tns 100 -verbose
   [INFO RSZ-0032] Inserted 994 hold buffers.
   repair_timing -setup_margin 0 -hold_margin 12 -repair_tns 100 -verbose
   [INFO RSZ-0032] Inserted 311 hold buffers.
   [INFO RSZ-0032] Inserted 90 hold buffers.

==============================  ==============  ==============
Figure                          t4              t8
==============================  ==============  ==============
Hold buffers after the tree     1,825           994
Hold buffers after routing      316             311
Hold buffers in the ECO         9               90
Hold buffers in all             2,150           1,395
Cells                           71,071          70,305
Setup at SS, ECO's extraction   +26.9 ps        +23.9 ps
Hold at FF, ECO's extraction    +17.6 ps        +12.8 ps
==============================  ==============  ==============

The same commit was built again from an empty build folder and signed off
as r16 (``runs/r16.rst``).
