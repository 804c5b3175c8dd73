.. ==========================================================================
.. spare-trials.rst  Clock tree and hold repair with the spare cells
.. ==========================================================================

==================================================
Clock tree and hold repair with the spare cells
==================================================

1. Cause
========

The first full flow of release 1.3 (commit 3754974's stage, the spare
flops on the core_clk port's net) ended with 4,126 hold buffers, above the
limit of 3,000, where release 1.2 (e3) had 2,082. With the spare flops on
the regional nets of their nearest core_clk registers (commit d29ce05), the
count rose to 4,553. In both runs the tree builder had put only about 400
buffers below the hub, against about 1,200 in a flow without spare cells,
and hold repair then made up the spread between the leaves.

2. Trials
=========

Each trial ran the whole flow from an empty build folder on a copy of the
working tree between commits 3754974 and 71d2bbe, with four threads, and
changed only what its row names. Tree buffers are the cells that the tree
builder added below the hub; hold buffers are the flow's count after the
post-route ECO. Power is the full-load power of the router's estimate
(``scripts/idle_power.py`` on the flow's own extraction of the ECO stage),
which read 0.18 mW above the sign-off TT extraction on release 1.1's
layout (18.357 against 18.175 mW). None of these layouts was signed off.

=====  ====================================================  ==========  ========  ===========
Trial  Change                                                Tree        Hold      Power (mW)
                                                             buffers     buffers
=====  ====================================================  ==========  ========  ===========
--     spare flops on the port's net, stock clustering       425         4,126     19.22
a      no spare cells                                        1,180       2,989     19.18
b      spare gates only, no spare flops                      1,230       2,853     19.35
d      port's net, clusters of 16 within 20 um               1,565       2,646     19.79
e      regional nets, stock clustering                       384         4,553     --
f      regional nets, clusters of 16 within 20 um            1,528       2,987     19.75
g      regional nets, clusters of 24 within 20 um            1,345       2,877     19.64
h      regional nets, clusters of 32 within 25 um            579         2,495     19.22
i      regional nets, clusters of 20 within 15 um            1,613       2,931     19.79
j      h, with a tree slew aim of 80 ps                      1,270       2,843     19.29
k      regional nets, clusters of 40 within 30 um            1,249       3,213     19.51
l      h, without BUFx16f and BUFx24 in the tree             1,405       2,788     19.65
q      h, with power recovery after the tree's repair        --          2,484     19.33
=====  ====================================================  ==========  ========  ===========

Two more runs (o, p) added power recovery with a setup margin of 20 and
40 ps and gave 19.33 mW as well. The flow's own power-recovery switch
stopped in its power report, which refuses several timing scenes
(STA-0103), so q called the resizer's recovery from the tree stage's hook.

3. Diagnosis and choice
=======================

The tree builder's result is not monotonic in its clustering: trials a
and b, with the stock clustering, built about 1,200 buffers, while e,
with 114 more sinks, built 384; k's larger clusters built more buffers
than h's. No single cause was found in its logs. What the trials show is
that the hold count follows how evenly the leaves are balanced, not the
buffer count, and that clock power follows the buffer count.

Trial h gave the fewest hold buffers and the lowest power among the trials
with spare flops, so the flow's tree stage now clusters sinks by 32
within 25 um (``flow/cts.tcl``). Power recovery cost 0.11 mW more than it
saved in q and was left out.

Trial a shows the cost of this release's synthesis against release 1.1's:
without spare cells its power estimate was 19.18 mW, against 18.36 mW for
release 1.1's layout by the same estimate. Release 1.2's change and the
counter fix change the synthesized netlist throughout (61,918 synthesized
cells against 62,664), and the estimator and clock nets carried most of
the difference. The full-load figure at sign-off is given in the release
1.3 run record.
