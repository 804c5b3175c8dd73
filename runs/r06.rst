.. ==========================================================================
.. r06.rst  ECO on the routed database of r04
.. ==========================================================================

============================
Run r06: ECO after routing
============================

1. Cause
========

The first whole sign-off run on r04 (commit 7415ab8 for the testbench,
cd13684 for the layout) failed three timing items that the flow does not
see:

.. code-block:: text

   fail hold/shift/SS: -0.059299 ns (at least 0), scan_in[1] to u_estimator.u_divider.scaled_5[6]$_DFF_P_/SI; 7 of 33853 endpoints miss
   fail slew/func/SS: 10 pins over; worst rebuffer6151/A 0.3314 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[3], ...

The scan chains are stitched after the flow buffers its ports, so the scan
inputs have no port buffer, and the flow repairs hold with the functional
constraints only, where scan_en is 0 and the scan inputs carry no hold
check. The slew misses are 3.5% over the limit on nets that the flow's
estimate placed just under it.

2. Fix
======

An ECO stage (``flow/eco.tcl``) now runs between routing and finishing. It
reads the shift constraints, buffers the 16 scan inputs, repairs slew and
capacitance with a 10% margin and repairs hold, then routes again only the
nets of added, resized or moved cells.

.. code-block:: text

   eco: before
   worst slack min -74.04
   [INFO RSZ-0032] Inserted 44 hold buffers.
   eco: 154 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: after
   worst slack min 14.84

The figures before and after are compared below (shift mode, the flow's
own extraction).

==========================  ==========  ==========
Item                        r04         r06
==========================  ==========  ==========
Shift hold WNS              -74.0 ps    +14.8 ps
Cells added                 --          60
Cells resized               --          27
Nets routed again           --          154
Router violations           0           0
==========================  ==========  ==========

The verdict lines of its sign-off run are in ``runs/signoff-r06.txt``.
