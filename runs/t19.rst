.. ==========================================================================
.. t19.rst  The tree builder's own leaf bound on the release 1.5 plan
.. ==========================================================================

===============================================
Trial t19: leaves bounded by the slew aim alone
===============================================

1. Change
=========

t19 started from t18's placed database and changed one thing: the tree
builder's arguments without the leaf bound of 32 pins within 25 um, so
that leaves are bounded by the slew aim alone, up to 64 pins. The reason
was the power cause record's split of the clock network, in which r18's
loss against r17 lay in the buffers above the leaf gates, and the tree
builder's note that r18's leaves were bounded by the 32-pin setting. The
change, applied to ``flow/cts.tcl`` of commit 9fe9a27 in a separate work
tree, is below. The layout was routed with four threads and not signed
off.

.. code-block:: text

   -set tree_arguments [list -sink_clustering_enable -repair_clock_nets -buf_list $tree_buffers \
   -    -sink_clustering_size 32 -sink_clustering_max_diameter 25]
   +set tree_arguments [list -sink_clustering_enable -repair_clock_nets -buf_list $tree_buffers]

2. Results
==========

.. code-block:: text

   flop_vt: 15938 flops, 15374 to RVT, 564 kept below 10 ps of setup slack at SS
   14422 registers, 22 macro clock pins, 677 leaf gates, 1584 tree cells, 0 other loads, 116 sinks without arrival
   sinks 282.5 to 334.3 ps: skew 51.8 ps, insertion 334.3 ps

The power by class against t18 is below (mW, full load, TT, tree stage).

=================================  ==========  ==========  ==========
Class, tree stage                  t18         t19         Change
=================================  ==========  ==========  ==========
Flops                              9.742       9.714       -0.027
Leaf and spare clock gates         0.385       0.382       -0.002
Clock buffers                      5.834       7.578       +1.744
Data buffers                       1.230       1.202       -0.028
Other logic                        1.277       1.216       -0.062
All                                18.468      20.093      +1.625
After routing, flow's estimate     18.343      20.024      +1.681
=================================  ==========  ==========  ==========

The builder put 877 buffers above the leaf gates, 252 more than in t18,
and they drew 1.72 mW more. The tree's skew was better (51.8 ps against
68.9 ps) and the flow left 1,528 hold buffers (t18: 1,816), setup +21.6 ps
at SS.

3. Diagnosis
============

Larger leaves above the gates did not mean fewer buffers there: the
builder drove the 64-pin leaves with more and larger cells. The change is
set aside, and the tree keeps release 1.3's leaf bound. The plan's
reasoning from r17's tree was wrong about where the builder would put its
buffers, and physical design section 10.3 says so.
