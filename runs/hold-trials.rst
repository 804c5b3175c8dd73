.. ==========================================================================
.. hold-trials.rst  Hold buffers by cause, and the trials after r12
.. ==========================================================================

==================================
Hold buffer trials after r12
==================================

1. Cause
========

The signed-off layout r12 holds 7,588 hold buffers, 10% of its cells. The
flow's hold repair inserted 6,770 of them after the clock tree, with
placement estimates and a margin of 20 ps, 753 after global routing and
65 in the ECO. ``make hold-buffers`` traces each buffer forward to the
endpoints that it feeds, takes the worst hold path of each endpoint in
both modes at SS, TT and FF with the sign-off parasitics of r12, and gives
each buffer to the endpoint that needs it most. The slack without the
buffers is the path's slack less the delay of its runs of hold buffers,
so it keeps the driver's own wire and load as they are. The mode and
corner column names where that slack is below zero, and the buffers
whose paths stay at or above zero there are counted as the margin's.

==========================  =======  ===============================  ==============  ==============
Endpoints                   Buffers  Needed below 0 ps, by            Only for the    Worst slack
                                                                      20 ps margin    without, FF
==========================  =======  ===============================  ==============  ==============
SRAM inputs                 966      137, func FF                     807             -18.1 ps
Scan paths (SI pins)        6,084    502, func FF and shift FF        5,561           -32.9 ps
Crossing registers          3        none                             0               +24.0 ps
Input ports                 372      260, func FF                     112             -12.8 ps
Other register paths        163      none                             69              +9.6 ps
==========================  =======  ===============================  ==============  ==============

The SRAM inputs need 50 ps of hold at every corner, but they hold only
966 buffers, not the 7,600 that the specification had planned. The scan
paths hold four buffers in five. Their chains were stitched by location
alone, so 5,782 of the 6,084 buffers sat on hops from one leaf clock net
to another, where the capture clock can come tens of picoseconds after
the launch. The scan input pins are hold-checked in functional mode as
well, so most of these buffers are needed by func FF. The input ports'
buffers follow from their hold budget, a minimum input delay of zero from
the mean clock arrival, and stay.

2. Trials
=========

Each trial ran from r12's synthesized netlist to the GDS, and its timing
was read by the sign-off command's slack, electrical and clocks checks
alone (``--only``), on its own parasitics.

* t1 kept each leaf clock net's registers together in the scan chains,
  and fed each SRAM's clock buffer two tree levels above the leaf that
  its registers use, in place of one. At the clock tree the SRAM inputs
  needed one buffer in place of 807. But all 16 window buffers then hung
  on the filter region's top net, which made the whole region late: paths
  from the ingest and the estimator into the windows missed hold by up to
  77 ps at FF before repair, and setup fell to +28.6 ps. Its shift hold
  also failed at sign-off by 8.4 ps, on the path from scan_in[10], which
  the ECO's own extraction had not seen. Set aside.
* t2 kept the scan order of t1 and the SRAM feed of r12. It passed the
  slack, electrical and clocks checks of the sign-off command. Taken to a
  whole sign-off run as r14, it passed that too, but the project's clock
  check found 90.2 ps of core_clk skew against the limit of 80 ps
  (``runs/r14.rst``). The tree stage's own estimate had shown it: 110.9 ps
  against r13's 69.3 ps, a check that t2 had not made.
* t3 took t2 to the clock tree with the tree builder's skew bound at 15 ps
  in place of 30. Its skew by the tree stage's estimate was 98.5 ps, with
  382 ps of insertion. Not taken further.

==========================  ==============  ==============  ==============
Figure                      r12             t1              t2
==========================  ==============  ==============  ==============
Hold buffers after CTS      6,770           2,798           2,606
Hold buffers after GRT      753             681             319
Hold buffers in the ECO     65              32              40
Hold buffers in all         7,588           3,511           2,965
Cells                       76,413          71,972          71,387
Setup slack, SS             +50.3 ps        +28.6 ps        +39.7 ps
Worst hold slack            +17.0 ps        -8.4 ps         +16.5 ps
==========================  ==============  ==============  ==============

The hold buffers of t2 sort as below (``make hold-buffers`` on its
sign-off parasitics).

==========================  =======  ===============================  ==============
Endpoints                   Buffers  Needed below 0 ps, by            Only for the
                                                                      20 ps margin
==========================  =======  ===============================  ==============
SRAM inputs                 168      31, func FF                      119
Scan paths (SI pins)        2,254    263, func FF and shift FF        1,983
Crossing registers          24       none                             6
Input ports                 363      214, func FF                     149
Other register paths        156      none                             112
==========================  =======  ===============================  ==============

Of the scan paths' buffers, 1,681 still sit on hops between leaf nets.
Those are the hops from one leaf gate's group to the next, and the hops
among the 6,000 or so registers that hang on regional nets without a leaf
gate, whose leaves the tree builder forms later.

Release 1.0 (r15) therefore keeps the chains walked by location, and its
7,563 hold buffers sort as r12's did: 955 at SRAM inputs, 6,091 on scan
paths (5,789 on hops between leaf nets), 3 at crossings, 372 at input
ports and 142 elsewhere.

3. Not done
===========

No clock tree was found that keeps the skew target with the scan chains
kept by leaf clock net, so the change that removed 4,600 hold buffers is
not in the release. An SRAM clock earlier than its registers was not found
without loading a region's top net, though r14's tree gave one by chance
(the SRAM inputs held 164 buffers there) at the cost of the skew target.
A dedicated branch from the regional gate would reach the macros no
earlier than the register tree, which is the fastest way across the
region. The flow's hold margin of 20 ps accounts for most of
the buffers that remain. It covers the step from placement estimates to
extracted wires and was not changed.
