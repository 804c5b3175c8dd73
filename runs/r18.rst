.. ==========================================================================
.. r18.rst  Release 1.3 from an empty build folder
.. ==========================================================================

======================================
Run r18: release 1.3
======================================

1. Change
=========

r18 is the layout of commit 990f7f3, built into an empty build folder on
a newly set-up machine with ``make final THREADS=4``, from a checkout
whose layout inputs were those of that commit (its clustering change was
committed as the build ran): release 1.2's sources
with the counter fix, the spare-cell groups of physical design section 9,
and the tree stage's clustering of 32 sinks within 25 um
(``runs/spare-trials.rst``). ``make signoff SIGNOFF_ARGS=--record`` then
signed it off with the own checks, and ``make handoff`` wrote and checked
its hand-off views. The later commits change no input of the layout;
the own spare check was run again by ``make own-spares`` after commit
54cb980, which mended its command line in the Makefile.

2. Results
==========

The flow took about seven minutes from synthesis to GDS. Hold repair put
in 2,199 buffers after the tree, 239 at global routing and 59 in the ECO
stage, 2,497 in all; the final netlist holds 2,495.

The sign-off run gave SIGNOFF PASS. ``runs/signoff-r18.txt`` holds every
verdict line and note, and ``runs/signoff.csv`` the figures that it
recorded under pte.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1804 s
   PASS  mutants      2 of 2 items passed, 4028 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but the full-load power, which ``signoff/pending``
lists as ``own_power``.

.. code-block:: text

   clock_targets: PASS
   m7_tracks: PASS
   vt_mix: PASS
   floorplan check: PASS
   pin order check: PASS
   reset_xstate: PASS, 0 of 1479 samples unknown
   scan_shift: PASS, 16 of 16 chains
   idle_power: PASS idle power is 16.26% of full load, within 18.0%
   idle_power: FAIL full-load power is 19.025 mW, above 18.4 mW
   hold_count: PASS 2495 hold buffers, within 3000
   spare_check: 7 of 7 items passed

The figures against release 1.2's run e3 are listed below.

==================================  ================  ==============
Figure                              e3 (1.2)          r18 (1.3)
==================================  ================  ==============
Worst setup slack (SS)              +46.3 ps          +41.0 ps
Worst hold slack (FF)               +12.3 ps          +12.5 ps
Synthesized cells                   62,644 (1.1)      61,898
Placed cells                        70,815            70,664
Standard-cell area                  11,739.1 um2      11,707.7 um2
of which spare cells                --                111.4 um2
Hold buffers                        2,082             2,495
Full-load power (own, TT)           18.177 mW         19.025 mW
Idle power (own, TT)                3.017 mW          3.094 mW
Idle over full load                 16.60%            16.26%
Power (sign-off)                    89.01 mW          89.72 mW
Wire length                         513,723 um (1.1)  509,299 um
core_clk skew                       70.2 ps           57.6 ps
core_clk insertion delay            318.2 ps          277.2 ps
axi_clk to core_clk skew            40.8 ps           12.4 ps
Trunk balance                       0.8 ps            0.7 ps
Gate enable slack                   +533.8 ps         +615.5 ps
Clock slew (TT)                     48.4 ps           48.8 ps
IR drop VDD, VSS                    1.26%, 1.56%      1.26%, 1.56%
SLVT share                          6.13%             6.14%
Reserved M7 tracks used             0                 0
Scan chains (core_clk)              1,193 to 1,203    1,209 to 1,211
==================================  ================  ==============

Figures marked (1.1) are release 1.1's run r17, which release 1.2's ECO
left as they were within a few cells.

A second sign-off run of the same views with ``--release`` (the release
bars, its own output folder) gave SIGNOFF PASS, 29 passed, with the 20
figures of the record that the first run wrote
(``runs/signoff-r18-release.txt``).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc item was drawn twice more on the same layout, each in a run of
its own with its own output folder (the two side by side), and passed
each time (``runs/signoff-r18-drc.txt``):

==========================  ===========  ==========  ======================================
Run                         Windows      Verdict     Stock markers not judged
==========================  ===========  ==========  ======================================
r18 sign-off run            68 of 336    PASS, 0     60,310 in 15 rules
drc alone, ``--seed 2``     68 of 336    PASS, 0     58,390 in 14 rules
drc alone, ``--seed 3``     68 of 336    PASS, 0     60,851 in 14 rules
==========================  ===========  ==========  ======================================

The command does not list the windows that it draws, so how far the three
draws overlap, and whether they hold spare cells, was not counted.

``make handoff`` wrote the views into ``build/pte/handoff`` and its check
passed: every worst setup and hold slack of a plain timing session on the
hand-off netlist, SPEF and constraints matched the sign-off run's within
0.001 ps, and every worst output slack within 0.062 ps; the models'
port slacks lay from 3.13 ps below to 2.38 ps above the netlist's
(reset and scan ports from 3.13 below to 2.26 above). ``make
lef-compare`` found the abstract's 382 pins and its size equal to release
1.2's pin list (``flow/abstract_pins_1.2.txt``), and failed (exit 1,
``pin VDD differs``) on a copy of that list with one VDD stripe moved by
0.1 um. The pin order and reserved-track checks passed on the hand-off
DEF and LEF.

3. Clock tree before routing
============================

``make clock-tree`` on the tree stage's DEF, on the tree stage's own
estimate, gave the lines below. The 14,536 sinks include the 114 spare
flops.

.. code-block:: text

   14536 registers, 22 macro clock pins, 619 leaf gates, 604 tree cells, 0 other loads, 0 sinks without arrival
   sinks 237.0 to 306.4 ps: skew 69.4 ps, insertion 306.4 ps

The skew left 10.6 ps to its limit of 80 ps, against 9.8 ps at r17. Its
early end is the ungated register file behind ``clockgate$_11``, and its
late end window 2's minimum-sample registers in the filter region. With
the sign-off parasitics on the final DEF the same target gave 57.6 ps
(219.6 to 277.2 ps), and the window SRAMs' clocks arrive 18.9 to 36.4 ps
ahead of their region's mean.

4. Hold margins
===============

``make hold-margins RUN=r18`` first stopped on its own comparison with
the sign-off run: with the three sign-off corners loaded in one timing
session, the FF hold slack of ``u_estimator.u_divider.remainder[18]$_DFF_P_/D``
read 41.65 ps against the sign-off run's 38.58 ps (3.07 ps apart, over
the 1 ps the target allows), and 0.58 ps apart at the worst endpoints.
The same view with FF alone in its session gave 0.001 ps. The target now
times sign-off one corner a session (``Makefile``, ``scripts/hold_margin.py``),
and every sign-off corner then matched the sign-off run within 0.00 ps.
Its margins, the fourth data point after r15, r16 and r17, are listed
below (``build/pte/hold_margins/hold_margins.txt``).

=============  =====  =======  =======  =======  =======  ==========
Stage          Mode   Count    Median   P99      Max      Margin
=============  =====  =======  =======  =======  =======  ==========
After tree     func   22,713   +0.5     +4.4     +24.4    15 to 25
Global route   func   23,392   +0.5     +4.3     +12.2    12 to 13
ECO            shift  23,596   +0.5     +2.4     +5.2     6
=============  =====  =======  =======  =======  =======  ==========

The medians and 99th percentiles did not move. The tree stage's largest
d is a scan hop into window 12, which the ECO repairs again in shift mode;
over functional endpoints the tree stage's largest d is 14.9 ps, within
its 15 ps. Global routing's is 0.2 ps over its 12 ps at an endpoint that
keeps +20.8 ps at sign-off. The flow keeps its margins for this release
(physical design, section 6.5).

5. Power
========

The own idle-power check of r18, with the sign-off TT parasitics, gave
19.025 mW of full-load standard-cell power, 0.625 mW above the project's
own target of 18.4 mW (release 1.1), and 16.26% of it in idle, within the
specification's 18%. To find where the power went, release 1.1's layout
was built again from commit 9c910f2 into an empty build folder on the
same machine (its final DEF matched run r17's SHA-256), and
``scripts/idle_power.py`` was run on both final netlists with each flow's
own extraction of its ECO stage, so that both read the same estimate. The
script is the same at both commits.

=================================  ==============  ==============  ========
Part (full load, TT, mW)           r17 (1.1)       r18 (1.3)       Change
=================================  ==============  ==============  ========
Standard cells                     18.357          19.217          +0.860
Sequential group                   9.762           10.095          +0.334
Clock group                        6.179           6.692           +0.513
Combinational group                2.416           2.429           +0.013
Scan flops (SDFHx1)                9.752           10.086          +0.334
of which the 114 spare flops       --              0.137           +0.137
Buffers (clock, hold, repair)      6.310           6.598           +0.288
Leaf and regional clock gates      0.364           0.539           +0.175
=================================  ==============  ==============  ========

The estimate reads 0.19 mW above the sign-off TT extraction on r18
(19.217 against 19.025 mW), as it read 0.18 mW above on r17. The change
lies in the clock network:

* The 114 spare flops hang on their regions' nets above the leaf gates,
  so in full load each is clocked on every edge, at 1.2 uW, like an
  estimator register (0.137 mW in all). The plan had taken 0.8 uW from
  the Liberty view alone (physical design, section 9.3).
* The other flops draw 2% more each (estimator 1.160 to 1.181 uW, windows
  0.496 to 0.507 uW), the clock gates half as much again, and the clock
  buffers 0.29 mW more from 598 fewer cells: the tree of clusters of 32
  within 25 um drives more sinks from each buffer and gate, with slower
  edges at the flops. The trials showed that every other clustering with
  spare flops on the tree cost as much or more (``runs/spare-trials.rst``).

No fix was tried in a further layout. Tying the spare flops' clocks would
save at most their 0.137 mW and change the tree builder's input, whose
result the trials showed to move by several tenths of a milliwatt either
way; the remaining 0.49 mW lies in the tree's clustering, which the
trials already covered. The miss is listed in ``signoff/pending`` as
``own_power``.

6. Not run
==========

The run names no fault for its configuration, and the drc item drew 68 of
the die's 336 windows; two more draws are listed in section 2. No
metal-only fix was tried with the spare cells.
