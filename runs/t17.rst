.. ==========================================================================
.. t17.rst  The release tree with the chains walked by location
.. ==========================================================================

==================================================
Trial t17: chains by location on the release recipe
==================================================

1. Change
=========

t17 ran the tree stage of release 1.1's recipe (commit 9c910f2) on release
1.0's placed netlist with ``SCAN_ORDER=location``, which keeps the chains as
placement stitched them, walked by location. It shows whether the tree
holds its targets whichever way the chains are walked.

2. Results
==========

.. code-block:: text

   t17: scan_order: chains by location, 15921 hops, 9545 between leaf nets
        scan_order: chains kept as placed
        sinks 273.7 to 337.2 ps: skew 63.5 ps, insertion 337.2 ps
   r17: scan_order: chains by clock tree leaf, 15921 hops, 1087 between leaf nets
        sinks 273.7 to 337.0 ps: skew 63.3 ps, insertion 337.0 ps

Both trees have 1,156 cells below the roots, and the post-tree padding put
the same delay buffers on the same branches. The stage's DEFs differ after
the repair that follows the walk, and the 0.2 ps between them was not
traced further.

3. Diagnosis
============

The chains are walked again only after the tree is built, so the order
cannot reach the tree, and the tree stage's estimate is the same within
0.2 ps either way.
