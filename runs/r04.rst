.. ==========================================================================
.. r04.rst  Window gap and clean detailed routing
.. ==========================================================================

===================================
Run r04: clean detailed routing
===================================

1. Change
=========

The windows of each column stand two rows apart (``flow/floorplan.tcl``),
so the lowest pin of each upper window has room for its wire. The layout
was placed again from the floorplan.

2. Results
==========

Detailed routing closed with no violation. Timing was read on the final
database with extracted parasitics.

.. code-block:: text

   Number of violations = 0.
   clock core_clk worst setup slack 78.742187
   worst slack min -11.70

The figures are compared below.

=============================  ==================  ==================
Item                           r03                 r04
=============================  ==================  ==================
Setup WNS, core_clk            +66.9 ps            +78.7 ps
Hold WNS                       -15.9 ps            -11.7 ps
Router violations              12                  0
Standard cells (no fill, tap)  92,490              91,487
Standard-cell area             13,446 um2          13,309 um2
Hold buffers (tree, routing)   14,446 and 886      14,060 and 738
=============================  ==================  ==================

The clock tree measured on the extracted layout is given below (mean of
early and late arrival, ps).

=====================  ========  ========
Item                   SS        FF
=====================  ========  ========
Six gate clock pins    39.3      23.3
Spread at the gates    0.0       0.0
Largest register       204.7     117.5
core_clk skew          65.4      35.4
axi_clk less ungated   +27.7     +17.7
=====================  ========  ========

The remaining hold misses are on the AXI input ports at FF, where the
port register is clocked 20 ps after the reference register, and on paths
between regions. Hold was repaired on global-route estimates with 20 ps
in hand, and extraction took up to 32 ps more. Most of the 14,060 hold
buffers placed after the tree are on the scan chains, whose QN to SI
connections are short. The axi_clk padding, set on placement estimates,
left axi_clk 28 ps late at SS on the extracted layout.
