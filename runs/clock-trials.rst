.. ==========================================================================
.. clock-trials.rst  core_clk insertion and skew trials after r08
.. ==========================================================================

==================================
Clock tree trials after r08
==================================

1. Cause
========

r08 missed two clock targets: core_clk insertion delay 373.1 ps (at most
350) and skew 126.8 ps (at most 80). The flow of commit dea15dc was run
again to the clock tree stage (run c0), where the latest register clock
arrival at SS, late, by the flow's own estimate, was 373.2 ps. The clock
path to that register is listed below, as the clock report now prints it.

.. code-block:: text

   core_clk_trunk_root/Y                    BUFx12f_ASAP7_75t_L    fanout   1     23.7
   core_clk_trunk_hub/Y                     BUFx12f_ASAP7_75t_L    fanout   7     58.1
   u_gate_estimator.u_icg/GCLK              ICGx2_ASAP7_75t_L      fanout   1     83.5
   clkbuf_0__017195_/Y                      BUFx24_ASAP7_75t_L     fanout   5    117.2
   clkbuf_leaf_0__017195_/Y                 BUFx24_ASAP7_75t_L     fanout  12    161.6
   clkbuf_leaf_13__017195_/Y                BUFx8_ASAP7_75t_L      fanout  10    215.6
   clkbuf_7_90__f__017195_/Y                BUFx4_ASAP7_75t_L      fanout   3    305.0
   clkbuf_leaf_118__017195_/Y               BUFx8_ASAP7_75t_L      fanout  13    371.8
   u_estimator.u_combiner.est_valid$_SDFFE_PP0P_/CLK                            373.2

The BUFx4 drove one leaf buffer and both clock pins of
``u_estimator.u_state_freq``, which the SRAM step had put on that leaf's
input net after the tree was built. A macro clock pin loads 25 fF, about
as much as 54 flop clock pins (0.46 fF each), and the tree builder had
sized the BUFx4 for the leaf alone. The BUFx4 took 89 ps and its leaf,
on the dull edge, 67 ps. Every macro pin was placed in the same way, and
the registers below the 15 nets that carried one were the late tail:

==========================================  ==========  =================
Registers                                   Count       Late at SS (ps)
==========================================  ==========  =================
Below a net that carries a macro clock pin  862         278.3 to 373.2
All others                                  13,557      258.3 to 296.2
==========================================  ==========  =================

The leaf clock gates were not the cause. Placement had already put each
of the 1,490 gates near its registers, 0.8 um from their centroid at the
median and within 1.4 um for nine gates in ten. Each gate drives 4 to 7
registers, and the tree builder put one buffer behind 1,384 of them,
which adds 32 ps (median) from the gate output to the registers. The tree
is 7 to 10 cells deep from the pin to every register but two. The tree
builder's log estimated the latency at 246.0 to 282.1 ps and the skew at
36.1 ps, before the macros were connected, while its check by the timer
found the registers 79.0 ps apart.

2. Trials
=========

Each trial ran from the placed database of c0 to the clock tree stage.
The figures below are late arrivals at SS, by the flow's estimate, over
the core_clk register clock pins.

=====  ==================================================  ========  ========  ========
Run    Change                                              Latest    Spread    Result
                                                           (ps)      (ps)
=====  ==================================================  ========  ========  ========
c0     none (commit dea15dc)                               373.2     114.9     miss
c1     one BUFx12f per macro at its clock pins, fed one    304.1     45.7      kept
       level above the net found before
c2     c1, with the leaf gates marked as leaves of the     312.0     79.6      dropped
       tree, so that no buffer goes behind them
=====  ==================================================  ========  ========  ========

In c2 the gates drove their registers directly, and the builder's log
gave 292.9 ps of slew at a register and 79.5 ps of skew. The dull edges
were not traced to single gates, but 17 gates have registers spread over
more than 30 um (one over 110 um), which is far for an ICGx1. The
router's repair of a standing clock tree, run on the database of c1,
kept no round for core_clk, because each round cost hold slack.

Three other changes were judged and not run. A tighter skew bound for
the builder has no effect, because its log shows that the 47 ps it keeps
back for legalizing and routing already exceed the bound of 30 ps. Moving
the leaf gates to their registers' centroid gains nothing, because they
are there already. A larger minimum bank for synthesis gating would
leave fewer bits gated and raise the idle power, which was 19.2% of full
load on the routed netlist of r08 against a limit of 18%, while the
tree below the gates was not the cause.

3. Results
==========

c1 ran through routing, the ECO and finishing, and its final DEF was
extracted and timed by the sign-off items parasitics and slack. The
clock targets, from ``scripts/clock_targets.tcl`` with that SS SPEF, are
compared below with r06 and r08.

==============================  ==============  ==============  ==============
Check                           r06             r08             c1
==============================  ==============  ==============  ==============
core_clk insertion delay        304.7 ps        373.1 ps        297.9 ps
core_clk skew                   73.6 ps         126.8 ps        62.4 ps
Trunk balance                   0.6 ps          0.7 ps          0.7 ps
Gate enable setup slack         +591.6 ps       +571.8 ps       +607.8 ps
axi_clk to core_clk skew        25.5 ps         28.8 ps         30.6 ps
Slack items of sign-off         42 of 42        42 of 42        42 of 42
Idle power, routed netlist      not measured    19.2%           19.2%
==============================  ==============  ==============  ==============

The worst setup slack of c1 is +38.5 ps (func, SS) and the worst hold
slack +5.4 ps (shift, FF, from scan_in[12]). The earliest core_clk sinks
are the two holdover SRAMs at 235.6 and 238.3 ps, a buffer ahead of
their registers as intended, and the registers alone span 244.4 to
297.9 ps. The latest are the input registers of windows 8 and 9. Idle
power is unchanged and still misses its limit of 18%.

The flow ran from synthesis to the clock tree in 2 min 11 s and from
the clock tree to the GDS in 2 min 28 s, on 4 threads. The two sign-off
items took 19 min 29 s with two jobs.

4. Not checked
==============

The other sign-off items were not run on c1, among them electrical,
whose slew item failed on r08, and clocks. The repair after the clock
tree still adds about 14,700 hold buffers, in c0 as in c1, and was not
looked into.
