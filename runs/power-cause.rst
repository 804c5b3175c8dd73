.. ==========================================================================
.. power-cause.rst  Cause of release 1.3's full-load power miss
.. ==========================================================================

==========================================
Full-load power of release 1.3 against 1.1
==========================================

1. Question
===========

Release 1.3 (run r18) reads 19.025 mW of full-load standard-cell power at
TT with the sign-off parasitics, over the project's own 18.4 mW. Run r18's
record put the 0.86 mW by which it exceeds release 1.1's layout into the
tree stage's clustering, but the spare-cell trial a, with no spare cells
and the stock clustering, read 19.18 mW against 18.36 mW, so the cause was
not settled. The builds below were compared without a new layout, by unit
and by class, each final netlist read by ``scripts/idle_power.py`` with
its own ECO-stage extraction, as run r18's record did. The figures are for
the full-load window, at TT.

=========  =============================================  =================
Build      Source                                         Full load (mW)
=========  =============================================  =================
r17        release 1.1 rebuilt from commit 9c910f2        18.357
r18        release 1.3, commit 990f7f3                    19.217
=========  =============================================  =================

``scripts/power_compare.py`` gives the cells, area and power of two builds
by unit and class, and by place in the clock tree, from the work folders
of ``idle_power.py``. ``scripts/flop_masters.py`` gives one netlist's flops
another's cells by name.

2. What does not carry it
=========================

* RTL. Between the two commits only ``rtl/pte_regs.sv`` changed: one flop
  (ingest_clocked) and a few gates.
* Synthesis. The script, settings and constraints are equal. Both
  synthesized netlists hold the same flops, all LVT, and the same clock
  gating (721 of 722 gated groups hold the same flops), and r18's draws
  0.031 mW less than r17's without wires (5.727 against 5.758 mW).
* Workload. The bench, the workload case and the power scripts are equal.
  Every unit clocks the same flops in each cycle but u_regs, which has
  ingest_clocked, and the leaf gates' mean enable is 0.064 in both. Data
  transitions differ by less than 1%.

3. What carries it
==================

The final netlists are compared by class below (mW).

=================  ==========  ==========  ==========
Class              r17         r18         Change
=================  ==========  ==========  ==========
Flops              9.762       10.096      +0.334
Leaf clock gates   0.364       0.539       +0.175
Clock buffers      5.815       6.154       +0.339
Data buffers       1.194       1.191       -0.003
Other logic        1.222       1.238       +0.017
All                18.357      19.217      +0.860
=================  ==========  ==========  ==========

The flops' flavour differs. Synthesis gives only LVT flops in both builds,
and on r17 the floorplan stage's setup repair, which met two endpoints at
-45.4 ps before placement, resized 31,147 cells and left 14,412 flops RVT
and 524 SLVT. On r18 the same repair met one endpoint at -25.4 ps and
resized nothing, so all 16,052 flops stayed LVT. No project file asks for
a flop flavour, so release 1.1's RVT flops were a side effect of a repair
whose start differed by 20 ps. r18's netlist given r17's flop flavours by
name and read on r18's own layout, extraction and activity draws
18.977 mW, 0.240 mW less. With the flavour set aside, r18's other flops
draw what r17's do (9.767 against 9.762 mW without the spare flops).

======================================  ======  ========================================
Part                                    mW      Read from
======================================  ======  ========================================
Flops all LVT (94% RVT or SLVT in r17)  0.240   r18 less r18 with r17's flavours
Spare flops, clocked on every edge      0.137   their power in r18
Clock buffers above the leaf gates      0.300   r18 with r17's flavours less r17
Leaf gates driving flops directly       0.171   the same
Other flops, data buffers and logic     0.011   the same
All                                     0.860   r18 less r17
======================================  ======  ========================================

In r18's tree, 673 of the 712 leaf gates drive their flops directly (118
in r17) and 97 buffers sit below a gate (852 in r17), while the part of
the tree that runs whenever its region runs grew by 111 buffers and
0.67 mW. The 0.20 mW that run r18's record took for "other flops" with
slower clock edges is the flavour. The spare-cell trials all started from
release 1.3's synthesized netlist, whose floorplan repair leaves every
flop LVT, so each of them carried the flavour's 0.24 mW, which explains
trial a's 19.18 mW (inferred: those layouts were not kept).

4. Trial with release 1.1's flop cells
======================================

Commit 990f7f3's flow was run once from an empty build folder with each
flop given r17's cell by name after the scan swap (15,005 flops changed;
ingest_clocked and the spare flops stay LVT). It was read with its own
ECO-stage extraction and was not signed off.

=============================  ==========  ==========  ==========
Figure                         r17         r18         trial
=============================  ==========  ==========  ==========
Full load (mW)                 18.357      19.217      18.689
Flops (mW)                     9.762       10.096      9.918
Clock gates and buffers (mW)   6.179       6.693       6.478
Data buffers (mW)              1.194       1.191       1.088
Hold buffers                   2,082       2,495       1,669
Worst setup, func SS (ps)      +34.1       +30.9       +29.5
Worst hold, func FF (ps)       +12.5       +12.4       +12.9
=============================  ==========  ==========  ==========

The slacks are the flow's own. The trial reads 0.528 mW below r18: 0.178
mW in the flops, 0.103 mW in 826 fewer hold buffers, which the slower RVT
flops need less, and 0.205 mW in a tree that is one draw of a builder
whose result moved by several tenths between the spare-cell trials.

5. For a later base-layer release
=================================

A metal-only release cannot reach these causes. A new layout should set
the flops' flavour on purpose: RVT for every flop whose paths allow it,
in the scan swap, LVT or SLVT only where a path needs it. That saves
0.24 mW on r18's layout for certain, and 0.53 mW in the trial. The 114
spare flops should not be clocked in normal operation, for instance
behind one leaf gate whose enable is held off outside test, which saves
their 0.137 mW but changes the tree builder's input. With both, the trial
would read about 18.36 mW at sign-off's TT extraction (0.18 to 0.19 mW
below the flow's), within 18.4 mW by less than one tree draw's spread.
The 0.3 mW that then remains against release 1.1 lies in the tree, and a
clustering that keeps buffers below the leaf gates should be tried again
with RVT flops, whose 826 fewer hold buffers leave room under the limit of
3,000. It may give between nothing and 0.3 mW.

6. Not checked
==============

* The trial is one run, and the tree's share of it is not fixed.
* The estimates with r17's flop cells on r18's layout are power estimates
  only; their timing was not read.
* Why the repair chose RVT on r17 was not traced in the tool, only read
  from the stage databases.
* Nothing here used the sign-off parasitics, which read 0.18 to 0.19 mW
  below the flow's extraction on both builds.
* The idle window was not split by class.
