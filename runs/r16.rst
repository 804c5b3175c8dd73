.. ==========================================================================
.. r16.rst  Hold buffers recovered, signed off, over the power target
.. ==========================================================================

==================================================
Run r16: release 1.0's tree with the hold repair at its cause
==================================================

1. Change
=========

r16 is commit 8e90ade (trial t8's recipe), built from a clean checkout into
an empty build folder by ``make final`` in 6 min 53 s on 8 threads and
signed off by ``make signoff`` with ``--record`` in 55 minutes with the own
checks. Against r15 the scan chains are walked again by clock tree leaf
after the tree (t4), the SRAM clocks are placed by arrival and the branch
padding is capped (t6, which leaves r15's tree as it was), and the hold
repair margins are 13, 12 and 6 ps in place of 20, 20 and 5 ps (t8).

2. Results
==========

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1048 s
   PASS  clocks       25 of 25 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2375 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   idle_power: FAIL full-load power is 19.819 mW, above 18.4 mW
   hold_count: PASS 1395 hold buffers, within 3000

Every other own check passed. The goals include the standard-cell area of
at most 11,800 um2.

==============================  ==============  ==============
Figure                          r15             r16
==============================  ==============  ==============
Hold buffers                    7,563           1,395
Placed cells                    76,388          70,285
Standard-cell area              12,222 um2      11,748 um2
Worst setup slack (SS)          +50.3 ps        +30.8 ps
Worst hold slack (FF)           +16.7 ps        +12.7 ps
Full-load power (own, TT)       19.976 mW       19.819 mW
Idle over full load             15.85%          15.87%
Block power (sign-off, TT)      90.29 mW        90.19 mW
core_clk insertion delay        297.1 ps        295.1 ps
core_clk skew                   38.2 ps         36.5 ps
axi_clk to core_clk skew        29.9 ps         29.5 ps
SLVT share                      6.29%           6.44%
==============================  ==============  ==============

``make hold-margins RUN=r16`` measured each stage's optimism on r16's
endpoints within 40 ps of zero: at most 14.7 ps after the tree, 10.8 ps
after global routing and 4.9 ps in the ECO. The margin after the tree went
to 15 ps for the release (commit 9c910f2).

3. Diagnosis
============

The hold buffers and the standard-cell area meet their release targets,
and full-load power does not. The power that run r14 had saved lay in its
smaller clock tree, not in its hold buffers (``runs/t4.rst``), and r16 keeps
release 1.0's tree. The release therefore takes the tree of trial t16.
