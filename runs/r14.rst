.. ==========================================================================
.. r14.rst  Scan chains by leaf clock net, signed off but over the skew target
.. ==========================================================================

======================================================
Run r14: scan chains by leaf clock net, set aside
======================================================

1. Change
=========

r14 is commit 91b0ae3, built by ``make final`` into an empty build folder
in 4 min 25 s on 8 threads. Against r13 it keeps the registers of each
leaf clock net together in the scan chains (trial t2), repairs in the ECO
on extracted wires (``runs/eco-trials.rst``), and places the pins from the
pin order file, which gives r13's floorplan byte for byte.

2. Results
==========

The whole sign-off run, made with ``--record``, passed in 50 minutes;
``runs/signoff-r14.txt`` holds its verdict lines and notes. Its figure
record was not kept, since r15's replaced it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 2609 s
   PASS  mutants      2 of 2 items passed, 2910 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock check failed, and stopped the own checks that came
after it in the recipe, which were then run one by one (the own checks
are now a target each).

.. code-block:: text

   clock_targets: 14441 core_clk sinks, insertion 224.5 to 314.8 ps
   clock_targets: FAIL core_clk_skew_ps 90.2, limit 80.0

The table below compares r14 with r13, whose layout has the chains walked
by location alone.

==============================  ==============  ==============
Figure                          r13             r14
==============================  ==============  ==============
Hold buffers                    7,588           2,950
Standard-cell area              12,224 um2      11,781 um2
Placed cells                    76,413          71,372
Worst hold slack (FF)           +17.0 ps        +16.5 ps
Worst setup slack (SS)          +50.3 ps        +39.9 ps
Full-load power (TT, own)       19.977 mW       18.169 mW
Idle power (TT, own)            3.165 mW        2.785 mW
Idle over full load             15.85%          15.33%
Block power (sign-off)          90.29 mW        88.91 mW
core_clk insertion delay        297.1 ps        314.8 ps
core_clk skew                   38.2 ps         90.2 ps
SLVT share                      6.29%           7.04%
==============================  ==============  ==============

Trunk balance (0.5 ps), gate enable slack (+534.6 ps), axi/core skew
(28.3 ps), the reserved tracks, the floorplan and pin order checks and
all 16 scan chains passed.

3. Diagnosis
============

The tree builder made a different tree for the moved scan nets. Its
latest registers, a leaf gate of ``u_regs.response_data`` behind two
BUFx4 stages and the filter window 3's ``min_sample`` bank, came at 301 to
315 ps, and the window SRAMs' clock buffers, which hang one level above
their registers' leaves, came at 224.5 ps, where r13's earliest sink was
at 258.9 ps. By
the tree stage's own estimate the skew was 110.9 ps against r13's 69.3 ps.
A trial with the tree builder's skew bound at 15 ps in place of 30 (t3,
to the tree only) gave 98.5 ps by the same estimate, with 382 ps of
insertion. The scan order was therefore set aside for release 1.0 (commit
ae291e8), whose layout is r15.

4. Not checked
==============

The power figures of the own checks were read after the run, by the same
script on r14's netlist and TT parasitics. No tree was built that meets
the skew target with this scan order.
