.. ==========================================================================
.. r19.rst  First release candidate of release 1.5
.. ==========================================================================

===============================================
Run r19: release 1.5's first candidate
===============================================

1. Run
======

r19 is commit 800168a, the power plan with the spare gates' enable on the
core reset, built by ``make final THREADS=8`` from a clean clone into an
empty build folder and signed off by ``make signoff SIGNOFF_ARGS=--record
THREADS=4`` in the same clone. The tree builder kept release 1.3's
settings, skew bound 30 ps included.

2. Results
==========

The sign-off command passed, and every own check but full-load power.

.. code-block:: text

   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FIGURE core_clk_insertion_ps 323.2
   FIGURE core_clk_skew_ps 71.9
   FIGURE full_power_mw 18.8242
   FIGURE idle_power_pct 15.27
   FIGURE hold_buffers 2358
   idle_power: FAIL full-load power is 18.824 mW, above 18.4 mW

Worst setup slack was +49.5 ps and hold +14.1 ps over both modes and all
corners, cell area 11,828 um2 with the spare cells, SLVT 6.13% of cells,
16 of 16 chains shifting, and the spare check and the four-state reset
run passed. The Vt step set 15,275 flops to RVT and kept 585 faster
(``flop_vt.txt``); the synchronizers' 78 flops stayed as synthesized.
The flow's estimates read 19.072 mW at the tree stage and 19.026 mW
after routing, 0.20 mW above sign-off's figure.

3. Diagnosis
============

The miss lies in the tree. r19's placement differs from t18's only
through the reset wires to the spare gates, and its tree put 125 more
buffers above the leaf gates than t18's, for 0.71 mW at the tree stage
(power by class, runs t21). Trials t20 to t22 followed from r19's
placement, and the skew bound of 65 ps (t21) was taken into the release
run r20. r19 stands as the first of the release's attempts at the power
target, and its views were not handed off.
