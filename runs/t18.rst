.. ==========================================================================
.. t18.rst  First layout of the release 1.5 power plan
.. ==========================================================================

===============================================
Trial t18: RVT flops and gated spare flops
===============================================

1. Change
=========

t18 ran the whole flow of commit 9fe9a27 into an empty build folder with
eight threads for synthesis and four for the layout. Against release
1.3's flow it changes two parts of the power plan (physical design,
sections 10.1 and 10.2): the flops go to RVT after the tree unless their
setup slack at SS falls below 10 ps, and each spare group's flops hang
behind a clock gate of their own. The tree builder keeps release 1.3's
leaf bound of 32 pins within 25 um. In this trial the spare gates' ENA
was still on the group's tie net, and the synchronizers were set to RVT
like any other flop. The layout was not signed off.

2. Results
==========

The Vt step and the tree stage's own estimate (``make clock-tree``) gave
the lines below.

.. code-block:: text

   flop_vt: 15938 flops, 15237 to RVT, 701 kept below 10 ps of setup slack at SS
   14422 registers, 22 macro clock pins, 677 leaf gates, 1281 tree cells, 0 other loads, 116 sinks without arrival
   sinks 271.9 to 340.8 ps: skew 68.9 ps, insertion 340.8 ps

The 116 sinks without arrival are the spare flops, behind gates that the
timer took for shut. ``make tree-power`` on the tree stage's netlist, and
the flow's estimate on the final netlist with the post-route ECO's
extraction, are set against r18 below (mW, full load, TT). r18's tree
stage figure was read the same way on its rebuilt tree stage database.

=================================  ==========  ==========  ==========
Class, tree stage                  r18         t18         Change
=================================  ==========  ==========  ==========
Flops                              10.103      9.742       -0.362
Leaf and spare clock gates         0.546       0.385       -0.162
Clock buffers                      6.199       5.834       -0.364
Data buffers                       1.182       1.230       +0.047
Other logic                        1.215       1.277       +0.063
All                                19.245      18.468      -0.777
After routing, flow's estimate     19.217      18.343      -0.874
=================================  ==========  ==========  ==========

The spare cells drew 0.022 mW in place of 0.138 mW: the 58 gates 0.020 mW
and the flops nothing. The tree's buffers above the leaf gates drew
0.659 mW less than r18's (625 cells against 576, but smaller ones), and
837 buffers sat below leaf gates, against 97 in r18.

The flow's post-route figures were setup +19.5 ps (func, SS), hold
+14.5 ps (func, FF), 1,816 hold buffers (r18: 2,495), SLVT 7.13% of
cells, idle 16.32% of full load. The placed DEF passed the spare check
(58 groups, 986 cells, 128.5 um2, 1.15%, reach 18.87 um) and the
floorplan check.

3. Failure and fix
==================

Sign-off's early check on t18's placed DEF failed its constrained group:
67 endpoints unconstrained in func and in shift, the scan inputs after a
spare flop and the spare flops' own (``fail endpoints/func: 67 endpoints
are unconstrained: g_window[10].u_window.min_sample[10]$_DFFE_PP_/SI,
...``). With ENA and SE both constant, the timer takes the ICG for shut
in both modes. A timing session on the placed netlist with each gate's
ENA moved to the core's synchronous reset found those scan inputs timed in
both modes, with the same 16 scan inputs from scan_in ports left as
before. The spare gates' ENA now takes that reset (commit 800168a), which
also clocks the spare flops while the core is held in reset, so that they
leave reset at 0.

A reviewer's finding that synchronizer flops went to RVT like the rest
led the Vt step to leave them as synthesized from commit 3ee4245.
