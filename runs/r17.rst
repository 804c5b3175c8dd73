.. ==========================================================================
.. r17.rst  Release 1.1 layout and sign-off run
.. ==========================================================================

==================================
Run r17: release 1.1
==================================

1. Change
=========

r17 is commit 9c910f2, built from a clean checkout into an empty build
folder by ``make final`` (5 min 16 s on 8 threads), signed off by ``make
signoff`` with ``--record`` (50 minutes with the own checks) and handed off
by ``make handoff``. Against release 1.0 (r15) the placed netlist is the
same, and after it:

* the tree builder aims at a clock slew of 70 ps at SS (t12, t16),
* every core_clk branch is padded towards the latest branch, and the SRAM
  clocks are placed by arrival, no more than 50 ps ahead of the latest
  register (t6, t16),
* the scan chains are walked again by tree leaf after the tree (t4),
* the hold repair margins are 15, 12 and 6 ps (t8, r16).

2. Results
==========

The run ended as below; ``runs/signoff-r17.txt`` holds every verdict line
and note, and ``runs/signoff.csv`` the figures that it recorded.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  clocks       25 of 25 items passed, 2071 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_targets: PASS
   idle_power: PASS full-load power is 18.175 mW, within 18.4 mW
   hold_count: PASS 2082 hold buffers, within 3000

Every own check passed. A second sign-off run of the same views with
``--release`` (the release bars, its own output folder) gave SIGNOFF PASS,
29 passed, with the 20 figures of the record that the first run wrote
(``runs/signoff-r17-release.txt``).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tree stage's log counts the scan hops.

.. code-block:: text

   [INFO CTS-0018]     Created 1127 clock buffers.
   scan_order: chains by location, 15921 hops, 9545 between leaf nets
   scan_order: chains by clock tree leaf, 15921 hops, 1087 between leaf nets
   [INFO RSZ-0032] Inserted 1609 hold buffers.    (after the tree)
   [INFO RSZ-0032] Inserted 386 hold buffers.     (after global routing)
   [INFO RSZ-0032] Inserted 87 hold buffers.      (in the ECO)

==============================  ==============  ==============
Figure                          r15             r17
==============================  ==============  ==============
Hold buffers                    7,563           2,082
Tree buffers (core_clk)         1,425           1,127
Placed cells                    76,388          70,812
Standard-cell area              12,222 um2      11,739 um2
Worst setup slack (SS)          +50.3 ps        +46.3 ps
Worst hold slack (FF)           +16.7 ps        +12.3 ps
Full-load power (own, TT)       19.976 mW       18.175 mW
Idle power (own, TT)            3.165 mW        3.015 mW
Idle over full load             15.85%          16.59%
Block power (sign-off, TT)      90.29 mW        89.00 mW
core_clk insertion delay        297.1 ps        318.2 ps
core_clk skew                   38.2 ps         70.2 ps
axi_clk to core_clk skew        29.9 ps         40.8 ps
Trunk balance                   0.3 ps          0.8 ps
Gate enable slack               +539.6 ps       +534.0 ps
Clock slew at TT (sign-off)     25.4 ps         48.4 ps
IR drop, VDD and VSS            1.26%, 1.56%    1.26%, 1.56%
SLVT share                      6.29%           6.13%
Reserved M7 tracks              0 faults        0 faults
Scan shift                      16 of 16        16 of 16
Four-state reset run            0 of 1,479      0 of 1,479
==============================  ==============  ==============

``make hold-buffers`` on r17's sign-off parasitics sorts the 2,082 hold
buffers as below. A buffer is needed where its endpoint's slack without it
falls below zero in the mode and corner named; the others serve the
repair margins.

==========================  =======  =======  ===============================  ==============
Endpoints                   r15      r17      Needed below 0 ps in r17, by     Margin only
==========================  =======  =======  ===============================  ==============
SRAM inputs                 955      1,360    565, func FF                     795
Scan paths (SI pins)        6,091    209      12, shift TT and func FF         197
Crossing registers          3        6        none                             6
Input ports                 372      356      193, func FF                     163
Other register paths        142      151      none                             151
==========================  =======  =======  ===============================  ==============

Of the scan paths' 209 buffers, 75 sit on hops between leaf nets (r15:
5,789). The SRAM inputs took 405 more than in r15: the macros need 50 ps
of hold at every corner, and with slower clock edges and a smaller lead
(-8.0 to +21.1 ps at SS by the tree stage's estimate, against 9.3 to 33.7
ps on r15's tree) more of their inputs fall short without a buffer. The
two holdover stores come 7 to 8 ps behind their leaf, where the 50 ps cap
on the lead left them. The input
ports' buffers follow from their hold budget, a minimum input delay of
zero from the mean clock arrival. ``make hold-margins RUN=r17`` found each
stage at most 11.2, 11.4 and 5.7 ps optimistic on the endpoints within
40 ps of zero, within the margins of 15, 12 and 6 ps.

3. Setup
========

Setup lost 4.0 ps against r15. The worst path is now the estimator's
divider, ``u_divider.divisor_6[2]`` to ``back_low[18]``, 24 cells of a
subtract-and-compare chain (FAx1 and MAJx2) taking 0.948 ns. Launch and
capture hang on two leaves of one tree net (``clkbuf_4_1__f__017194_``), so
the clock takes nothing from it: the loss is in the repair's outcome on
that logic. The DPLL multiply that limited r15 now reads +50.9 ps.

4. Not checked
==============

The drc item drew 68 of the die's 336 windows, as in every run; it was not
drawn again with other seeds for this release. The estimates that the
sign-off run notes (typical-only SRAM views, supplies at the M9 pin shapes)
stand as in release 1.0. The skew of 70.2 ps leaves 9.8 ps to the 80 ps
limit. Its early end is ``g_window[12]``'s SRAM clock (248.0 ps), whose
buffer reached the lowest tree level with the 50 ps cap on its lead still
missed, as did nine more window SRAMs; its late end is ``clockgate$_67``
of the ungated branch (``u_regs.rx_count``, 318.2 ps), behind that
branch's padding buffer. The registers alone span 63.2 ps.
