.. ==========================================================================
.. power-trials.rst  Idle power trials after r08
.. ==========================================================================

==============================
Idle power trials after r08
==============================

1. Cause
========

With the sign-off TT parasitics read, the routed netlist of r08 gave an
idle power of 19.52% of full load (4.262 mW against 21.832 mW), above the
limit of 18%. Clock nets carried 2.979 mW of the idle power. The idle
share of each part of the running regions' clock network is listed below,
from the same run.

===============================  =========  ==========  ==============
Part                             Cells      Idle (uW)   Note
===============================  =========  ==========  ==============
R4 tree above the leaf gates     80         732         phase
R5 tree above the leaf gates     64         602         DPLL
R6 tree above the leaf gates     26         281         holdover
Ungated region tree              46         437
Leaf gates of the four above     764        325
Registers and leaf buffers       --         817         the four above
===============================  =========  ==========  ==============

The trees above the leaf gates cost most. R4 alone had 80 buffers, 22 of
them BUFx12f, for 372 sinks (289 leaf gates and 83 registers) spread over
74 x 83 um. Each ICGx1 leaf gate drove 6 registers through a buffer of
its own.

Two RTL changes were tried on the synthesized netlist first and dropped.
An enable on the interrupt status register was removed again by
synthesis, which found the hold term redundant. Loading the access
registers of the register file only when a request arrives made their
enable late by synthesis's estimate, so 47 bits lost their gate.

2. Trials
=========

Each trial ran from the placed database to the clock tree stage. The
figure of merit is the idle power of the clock network by the router's
power report at TT, with placement parasitics, the gated regions' enables
and every leaf gate's enable held at 0 by case analysis, and no data
activity. Spread is that of the tree builder's log.

=====  ========================================  ==========  ===========  =========  ========
Run    Change                                    Clock (mW)  Registers    Spread     Result
                                                             (mW)         (ps)
=====  ========================================  ==========  ===========  =========  ========
p0     none (r09, commit f0d31f5)                2.557       0.670        29.0       --
p1     tree buffers BUFx4 and BUFx8 only         2.086       0.668        78.9       dropped
p2     tree buffers BUFx4, BUFx8 and BUFx12f     2.278       0.668        48.1       dropped
p3     leaf gates ICGx3 in synthesis             1.536       0.415        57.2       kept
p4     leaf gates ICGx2 in synthesis             1.796       0.506        57.4       dropped
p5     p3, with a skew bound of 60 ps, and       1.536       0.415        57.2       no change
       with no skew on purpose
=====  ========================================  ==========  ===========  =========  ========

Smaller tree buffers saved less than stronger leaf gates and cost skew.
With ICGx3, synthesis made 712 leaf gates for 9,578 bits in place of
1,490 for 9,497, and the tree builder made 736 core_clk buffers in place
of 1,844, since most gates now drive their registers directly. The
builder's own spread rose, but on the extracted final layout of p3 the
core_clk registers spread over 60 ps, as on r09 by the same measure.

3. Results
==========

p3 ran to the GDS. Idle power on its routed netlist, and on that of r09
for comparison, both without parasitics, is given below.

==============================  ==============  ==============
Figure                          r09             p3
==============================  ==============  ==============
Full load                       19.688 mW       16.727 mW
Idle                            3.816 mW        2.626 mW
Idle over full load             19.38%          15.70%
==============================  ==============  ==============

ICGx3 was taken into synthesis (commit 5e41620). The workload passed on
both netlists in the power runs.

4. Not checked
==============

The figures above have no wire loads. The measure with the sign-off
parasitics, and the clock targets on the extracted layout, come with the
first layout that carries the change (r10).
