.. ==========================================================================
.. tree-cause.rst  Why r14's clock tree missed the skew target
.. ==========================================================================

==================================================
Clock tree cause: r13, r14 and trial t3
==================================================

1. Method
=========

``make clock-tree`` (``scripts/clock_tree.tcl`` and ``clock_tree.py``)
lists every core_clk sink of a DEF with its level below the regional net,
the cells on its path and its late arrival at SS, on sign-off parasitics
or on the tree stage's own estimate (clock wires at M5, placement
parasitics). It was run on the tree stage's DEF of r13, r14 and t3, and on
the final DEF of r14 and r15 with their sign-off SS parasitics. r13 and r15
have the same tree stage DEF, byte for byte. The estimate came within 1 ps
of sign-off's skew on r13's tree and within 4 ps on r14's. The figures that
the records of r14 and t3 give as the tree stage's estimate (110.9 and
98.5 ps) came from the clock check run on the same DEFs with the
platform's clock wire values of 51 ohm/um, which read 20 to 30 ps high.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      r13, tree   r14, tree   t3, tree    r14, final  r15, final
==========================  ==========  ==========  ==========  ==========  ==========
Tree cells below the roots  1,445       996         1,383       996         1,445
Earliest sink               278.6 ps    248.9 ps    266.5 ps    224.5 ps    258.9 ps
Latest sink                 315.9 ps    335.2 ps    336.4 ps    314.8 ps    297.1 ps
Skew, SRAM pins included    37.3 ps     86.3 ps     69.9 ps     90.3 ps     38.2 ps
Skew of registers alone     37.3 ps     85.9 ps     54.0 ps     86.0 ps     38.2 ps
Spread of the region means  9.4 ps      32.7 ps     8.7 ps      26.8 ps     10.8 ps
==========================  ==========  ==========  ==========  ==========  ==========

2. What the tree builder is given
=================================

The trunk and hub are dont_touch, so the builder gets seven roots: the six
regional gates' output nets and core_clk_ungated. Below them hang 14,421
register clock pins and 619 leaf clock gates, each gate with a small tree
of its own. The 22 SRAM clock pins are taken off before the builder runs.
It uses BUFx4 to BUFx24 in LVT, sink clustering and a skew bound of 30 ps
(15 ps in t3). By its own log it keeps 47 ps back for legalizing and
routing, which uses up either bound, so the bound never steered the tree.
The 6,241 registers on a regional net or on core_clk_ungated without a leaf
gate are plain sinks there, and the builder's clustering forms their
leaves.

3. Cause
========

The registers and clock gates moved by 0.45 um on average (2.7 um at most)
from r13's placement to r14's, because r14 stitched its scan chains by leaf
net at placement. The builder then made a different tree: 974 buffers in
place of 1,425, and by its own log 57.2 ps of skew in place of 32.2 ps. t3,
with the same placement as r14 and a 15 ps bound, made a third tree (1,362
buffers, 51.8 ps). The leaves of the registers without a leaf gate changed
by a factor of two either way, with no change in their density (the
estimator's 4,675 such registers formed 196 leaves of median 24 in r13, 102
of median 48 in r14 and 351 of median 13 in t3). The regions came out at
different depths and their means spread over 32.7 ps, and three r14
regions were each wider than 50 ps at sign-off.

Two steps after the builder followed its tree and widened the range
further.

* Early end. Each SRAM clock buffer hung a fixed level above the leaf that
  feeds its nearest registers. r14's filter registers lay at level 4 in
  place of 6, so the 16 window SRAMs hung on the level-2 nets and came 46
  to 56 ps ahead of their registers at sign-off (r15: 12 to 26 ps), at
  224.5 ps. The holdover leaf gate ``clockgate$_204``, hung two levels
  higher than in r13, shared that end at 228.8 ps.
* Late end. The ungated branch was padded with delay buffers until its
  mean met the gated regions' mean. r14 needed two (41.3 ps), r13 none.
  The slowest leaf gate of that branch, ``clockgate$_71`` of
  ``u_regs.response_data`` behind two BUFx4 stages, takes the same 100 to
  107 ps from its clock pin in both runs, and the padding put it last at
  314.8 ps.

The registers alone spanned 86.0 ps at sign-off in r14, so no SRAM feed
alone would have brought that tree within 80 ps.

4. Consequences for release 1.1
===============================

* The scan order must not reach the tree. The chains are stitched by
  location at placement as in release 1.0 and walked again by tree leaf
  after the tree is built (``flow/scan_order.tcl``). The placed netlist is
  then release 1.0's and the tree is the same whatever the order.
* The SRAM clocks are placed by arrival, not by level: 0 to 45 ps ahead of
  their leaf's registers and no more than 60 ps ahead of the latest
  register, at the tree stage's estimate.
* Padding of a branch stops before its latest register passes the gated
  regions' latest.
* A skew bound above the builder's reserve was tried (trial t7) and gave a
  worse tree, so the bound stays at 30 ps.

5. Not checked
==============

r13's final DEF was not read with its parasitics, since r15 has the same
tree. t3 has no sign-off parasitics and was read at the tree stage only.
Only the SS corner and late arrivals were read.
