.. ==========================================================================
.. t21.rst  The tree builder's skew bound, and two trials beside it
.. ==========================================================================

======================================================
Trials t20 to t22: the tree after run r19's power miss
======================================================

1. Cause
========

Run r19, the first release candidate (commit 800168a), read 19.072 mW at
the tree stage and 19.026 mW after routing by the flow's estimates, where
t18 had read 18.468 and 18.343 mW. The two differ in the spare gates'
enable alone, wired to the core reset at placement in r19 and tied in
t18, which moved the placement (87 more buffers on the reset net). The
power by class put the whole difference in the tree: 125 more buffers
above the leaf gates and 0.71 mW, most of them an extra level of BUFx12f
and BUFx8 in the estimator's branch. Three trials followed, each from
r19's or t18's placed database, with one change.

2. Trials
=========

* t20. The builder was given the spare gates' ENA at 0 by case analysis,
  as t18's tie had held it, on r19's placement. Its tree was r19's to the
  last figure (latency 239.3 to 298.5 ps, skew 59.2 ps, 27,820 um of
  wire), so the enable did not steer the builder, and the placement did.
* t21. The builder's skew bound went from 30 to 65 ps on r19's placement
  (``tools/layout_options.tcl``). Its log keeps about 50 ps back for
  legalizing and routing and names 65 ps as a bound that leaves room, so
  the bound of 30 ps had it balance to the last picosecond.
* t22. The spare gates' ENA stayed on the tie net through placement and
  the tree and moved to the nearest net of the core reset after the tree
  (``flow/cts_repair.tcl`` in a separate work tree). The placed DEF was
  t18's byte for byte, and so was the tree.

3. Results
==========

The tree stage's estimates (``make clock-tree``, ``make tree-power``) and,
for t21, the flow's figures after routing are below. The skew and
insertion after routing were read by ``scripts/clock_targets.tcl`` with
the flow's post-route extraction, which reads above sign-off.

==============================  ===========  ===========  ===========  ===========
Figure                          r19          t20          t21          t22
==============================  ===========  ===========  ===========  ===========
Tree cells                      1,432        as r19       1,109        1,281
Skew, insertion (tree stage)    74.6, 342.2  as r19       78.7, 342.8  69.1, 341.0
Power, tree stage (mW)          19.072       --           17.867       18.415
Power after routing (mW)        19.026       --           --           --
Skew, insertion after routing   73.4, 325.9  --           72.4, 317.7  --
Hold buffers                    2,358        --           1,643        --
Setup, flow, func SS            +39.3 ps     --           +25.7 ps     --
==============================  ===========  ===========  ===========  ===========

By class, t21 against r19 at the tree stage: clock buffers 1.199 mW less,
with 238 fewer buffers above the leaf gates and 132 fewer below them;
flops, gates, data buffers and logic within 0.01 mW.

4. Decision
===========

The skew bound of 65 ps is kept (commit 66a2684): it removes the cause,
balancing that the reserve made needless, rather than one draw of it, and
it lowered both the buffer count and the skew after routing against r19
on the same placement. t22's change is not kept: it reproduces t18's draw
at the cost of a reset rewire after the tree, and a tree stage repair
that started at -428 ps on the spare gates' enables. The release run r20
takes the bound from an empty build folder.
