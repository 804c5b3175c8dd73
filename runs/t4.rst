.. ==========================================================================
.. t4.rst  Scan chains walked by clock tree leaf after the tree
.. ==========================================================================

==================================================
Trial t4: scan chains walked again after the tree
==================================================

1. Change
=========

t4 is commit b32120c, built from release 1.0's placed netlist (the place
stage gave r15's DEF byte for byte) in 42 s to the tree and 3 min 43 s on
to the GDS, on 6 to 8 threads. The chains are stitched by location at
placement as before. After the tree is built, ``flow/scan_order.tcl``
walks each clock's flops depth first through it: the flops of one leaf net
in a row, then the next leaf of the nearest branch, and stitches the
chains again before the repair. The tree is built before the new order
exists, so it is r15's tree.

2. Results
==========

The tree stage's log counts the hops between leaf nets.

.. code-block:: text

   scan_order: chains by location, 15921 hops, 10043 between leaf nets
   scan_order: 20 buffers of the old scan nets removed
   scan_order: chains by clock tree leaf, 15921 hops, 1193 between leaf nets
     levels to common net  1     369 hops
     levels to common net  2     627 hops
     levels to common net  3     152 hops

The sign-off command's slack, electrical and clocks checks (``--only``)
passed on t4's views in 22 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 658 s
   PASS  slack        42 of 42 items passed, 660 s
   PASS  clocks       25 of 25 items passed, 1331 s
   figures: period_ns=1.0667 setup_slack_ns=0.03601 hold_slack_ns=0.016319

==============================  ==============  ==============
Figure                          r15             t4
==============================  ==============  ==============
Hops between leaf nets          10,043          1,193
Hold buffers after the tree     6,770 (r12)     1,825
Hold buffers in all             7,563           2,150
Cells                           76,408          71,071
Worst setup slack (SS)          +50.3 ps        +36.0 ps
Worst hold slack (FF)           +16.7 ps        +16.3 ps
core_clk skew (own check)       38.2 ps         38.2 ps
core_clk insertion              297.1 ps        296.6 ps
Full-load power (TT, own)       19.976 mW       19.847 mW
Idle over full load             15.85%          15.88%
==============================  ==============  ==============

``make hold-buffers`` on t4's sign-off parasitics sorts the 2,150 buffers
as below. Of the scan paths' 712, 127 sit on hops between leaves.

==========================  =======  ===============================  ==============
Endpoints                   Buffers  Needed below 0 ps, by            Only for the
                                                                      20 ps margin
==========================  =======  ===============================  ==============
SRAM inputs                 911      82, func FF                      798
Scan paths (SI pins)        712      9, shift FF                      693
Crossing registers          9        none                             0
Input ports                 373      256, func FF                     117
Other register paths        145      none                             81
==========================  =======  ===============================  ==============

3. Diagnosis
============

Release 1.0's skew and insertion hold exactly, and the hold buffers fall
by 5,400. Full-load power falls by only 0.13 mW. The power of run r14,
1.8 mW below r15's, came from its smaller clock tree (996 tree cells in
place of 1,445, clock group 5.99 mW against 7.74 mW), not from its hold
buffers: the combinational group, which holds them, differed by 0.05 mW.
Setup moved from +50.3 to +36.0 ps with a different outcome of the repair
after the tree. The worst path is now the estimator's divider
(``u_divider.seed[2]`` to ``seed_error[17]``), which is logic-bound like
the DPLL multiply that limited r15.

4. Not checked
==============

Only the three checks above of the sign-off command were run.
