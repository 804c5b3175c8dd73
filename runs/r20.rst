.. ==========================================================================
.. r20.rst  Release 1.5
.. ==========================================================================

===============================================
Run r20: release 1.5
===============================================

1. Run
======

r20 is commit 66a2684: the power plan of physical design section 10 with
the spare gates' enable on the core reset and the tree builder's skew
bound of 65 ps. From a clean clone with an empty build folder, ``make
final THREADS=8`` (about 13 minutes), ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` and ``make handoff THREADS=4`` were run
in that order. Its final DEF and netlist equal trial t21's byte for byte,
which was built with four threads from r19's placement
(``eco/release_1.5.sha256``).

2. Results
==========

.. code-block:: text

   flop_vt: 15860 flops, 15407 to RVT, 453 kept below 10 ps of setup slack at SS
   14538 registers, 22 macro clock pins, 677 leaf gates, 1109 tree cells, 0 other loads, 0 sinks without arrival
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FIGURE core_clk_insertion_ps 317.0
   FIGURE core_clk_skew_ps 73.8
   FIGURE full_power_mw 17.6282
   FIGURE idle_power_pct 15.51
   FIGURE hold_buffers 1643
   idle_power: PASS full-load power is 17.628 mW, within 18.4 mW

Every own check passed: clock targets, M7 tracks, Vt mix (SLVT 6.60%),
floorplan, pin order, the four-state reset run, scan shift of 16 chains,
power, hold buffers and the spare check (7 of 7). Worst setup slack is
+36.5 ps and hold +13.2 ps over both modes and all corners. The tree
stage's figures were 17.867 mW of full-load power with its estimated
wires and 78.7 ps of skew and 342.8 ps of insertion on its own estimate.

The full-load power against e5 by class (``scripts/power_compare.py``
with each run's own-check folder, sign-off TT parasitics) is below (mW).

=================================  ==========  ==========  ==========
Class                              e5          r20         Change
=================================  ==========  ==========  ==========
Flops                              10.069      9.673       -0.395
Leaf and spare clock gates         0.530       0.383       -0.147
Clock buffers above the gates      5.969       4.810       -1.159
Clock buffers below a gate         0.073       0.357       +0.284
Data buffers                       1.163       1.193       +0.030
Other logic                        1.221       1.212       -0.009
All                                19.025      17.628      -1.397
=================================  ==========  ==========  ==========

The spare cells draw 0.022 mW, 0.116 mW less than e5's spare flops. The
flops' flavour by unit is in the README, section 5.1.

3. Release bars, drc draws and hand-off
========================================

A second run of the same views with ``--release`` (its own ``--out``)
gave SIGNOFF PASS, 29 passed, with the record's 20 figures of the first
run compared and passed (``runs/signoff-r20-release.txt``).

The drc item was drawn twice more, each in a run of its own
(``runs/signoff-r20-drc.txt``): ``--seed 2`` PASS with 59,668 stock
markers in 15 rules not judged, ``--seed 3`` PASS with 60,549; the run's
own draw left 59,680 in 13 rules. ``make handoff`` wrote the views, and
its check passed, with the models' port slacks from 2.84 ps below to
2.05 ps above the netlist's (reset and scan ports from 2.63 below to
1.85 above). ``make lef-compare`` found the abstract's 382 pins and its
size equal to release 1.2's pin list and to release 1.4's hand-off LEF
of e5; the obstructions on the implant layers differ, as the placement
does.

4. Hold margins
===============

``make hold-margins RUN=r20`` timed every hold endpoint as each repair
stage saw it and as sign-off sees it, one corner a session, and matched
the sign-off run's slack on every endpoint below 40 ps to 0.00 ps. The
rule gives the margins below, the fifth data point (physical design,
section 6.5).

=============  =====  =======  =======  =======  =======  ==========
Stage          Mode   Count    Median   P99      Max      Margin
=============  =====  =======  =======  =======  =======  ==========
After tree     func   19,336   +0.7     +5.0     +16.6    15 to 17
Global route   func   20,258   +0.7     +4.4     +10.4    12 to 11
ECO            shift  20,334   +0.7     +2.9     +4.5     6 to 5
=============  =====  =======  =======  =======  =======  ==========

The tree stage's largest d is a path from an AXI input port into
``u_axi_slave.request_data[16]``, +15.0 ps at sign-off. The flow keeps
15, 12 and 6 ps.

5. Not checked
==============

* The spare flops' shift-mode hops were not listed apart; sign-off's
  shift hold passed at every corner.
* The setup drift from the tree stage to sign-off was not derived per
  endpoint for the Vt step's margin.
* The tree's result depends on small changes of the placement (runs r19
  and t21); another draw of the same settings was not tried.
