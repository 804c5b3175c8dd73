.. ==========================================================================
.. grid-trials.rst  Power grid trials after the IR failures of r06 and r08
.. ==========================================================================

======================================
Power grid trials after r06 and r08
======================================

1. Cause
========

The sign-off run of r06 failed static IR drop on both rails:

.. code-block:: text

   fail drop/VDD: 5.1863 % (at most 3), 36.3 mV at u_estimator.u_state_freq.u_macro (105.726, 79.296)
   fail drop/VSS: 93.315 % (at most 3), 653 mV at g_window[11].u_window.u_sram.u_macro (194.842, 144.624)

Every VSS pin lay between 0.15 V and 0.65 V, so VSS was reaching its M9
pins through almost nothing. A count of the grid's shapes in the DEF showed
why. M6 reaches M8 only through single 32 nm M7 wires between the reserved
tracks, and VSS had one of them where VDD had 19:

==============  ==============  ==============
Shape           VDD             VSS
==============  ==============  ==============
M7 wires        19              1
M6 to M7 cuts   551             29
M7 to M8 cuts   133             8
==============  ==============  ==============

The grid put VDD on track 1 and VSS on track 2 of every 56th group of three
M7 tracks. r08 kept this grid and failed again, with 5.51% on VDD and 59.7%
on VSS.

A closer look at the DEF of r08 showed that neither strap sat where the
script meant it to. The grid generator centres a strap on its offset, while
the script gave it the offset of the strap's west edge, so both wires
landed 16 nm west of their track centres. The generator also orders the
nets ground first, so VSS took the west position, 16 nm from the wire of
the reserved track to its west, and was dropped. The VDD wires that
remained lay 16 nm off track 2. The single VSS wire lies off the pattern,
near the middle of the die. The generator appears to add such a wire by
itself when a net has no strap left on a layer, since every trial that lost
all straps of a net had one.

2. Trials
=========

Each trial changed only the grid and ran the flow to the floorplan, where
the shapes were counted again. The first series, after r06, moved the
straps by their offset and spacing:

=================================================  ===============  ==========
Change                                             M7 wires kept    Result
=================================================  ===============  ==========
Both rails on track 1, 8 groups apart, pitch 8     none             worse
Both rails on track 1, 28 groups apart, pitch 56   none             worse
Both rails on track 1, 14 groups apart, pitch 28   none             worse
One stripe command a rail, pitch 56 and 16         none             worse
Whole pattern moved 48 nm west or 16 nm east       none             worse
=================================================  ===============  ==========

The second series, after r08, placed one strap a group at a known distance
from the reserved track to its west, and then changed the order of the
grid and the reserved-track obstructions:

====================================================  ===================  ==========================
Change                                                M7 wires a rail      Result
====================================================  ===================  ==========================
Centres 60 or 64 nm east of a reserved track          none                 dropped
Centres 66 to 126 nm east of a reserved track         18 and 19            kept
Centres 128 or 132 nm east of a reserved track        none                 dropped
Obstructions after the grid, pitch 56, on centres     19                   kept
Obstructions after the grid, pitch 8, on centres      129                  kept
Obstructions after the grid, pitch 4, on centres      258                  kept
One stripe command a rail, obstructions after         258 VDD, 1 VSS       VSS dropped
====================================================  ===================  ==========================

Track 1 lies 64 nm and track 2 lies 128 nm east of a reserved track, so a
wire centred on either keeps exactly the minimum spacing of 32 nm to the
reserved wire. The generator drops a strap that touches an obstruction
grown by the minimum spacing, so it drops every strap on these two tracks.
It treats a strap of another stripe command in the same way, which is why
VSS, one track east of the VDD straps, was lost when each rail had its own
command.

3. Fix
======

The reserved-track obstructions are now made by a hook after the grid is
built (``flow/reserved_tracks.tcl``), and the floorplan script no longer
makes them. The M7 offset counts to the strap centre, and a single stripe
command lists VDD first, so VDD lies on track 1 and VSS on track 2, each
centred on its track, in every fourth group of three tracks. The straps
take 2 of every 12 M7 tracks, and signals keep 6.

Sign-off of this grid (g1) still missed 3% on both rails, at the estimator
state register files. A register file (fakeregfile_32x46) is 6.08 um wide,
so one M5 strap of each rail crossed it, with 11 M4 to M5 and 3 M5 to M6
vias to carry its 3.7 mW. The register files now have a macro grid of
their own, with M5 straps at a pitch of 1.08 um tied to M6. The M8 straps,
which carry power only, moved from a pitch of 21.6 um to 10.8 um, which
halves the M7 runs between them. That grid is g2.

The flow's power-grid analysis (analyze_power_grid) was run on the final
database of g1 with each candidate grid rebuilt in its place, at 0.7 V and
136 mW with the flow's default activity. Its figures guided the choice:

=====================================================================  ========  ========
Grid                                                                   VDD       VSS
=====================================================================  ========  ========
M7 every fourth group (g1)                                             3.81%     3.92%
M7 every second group                                                  3.35%     3.42%
M7 every fourth group, M8 pitch 10.8 um                                2.99%     3.03%
M7 every second group, M8 pitch 10.8 um                                2.78%     2.82%
M7 every fourth group, M8 pitch 10.8 um, register files' M5 1.08 um    1.64%     1.90%
=====================================================================  ========  ========

The last row is g2. Denser M7 gained little once the straps repeated every
fourth group, so g2 leaves M7 at that pitch. M5 straps as dense over every
macro gave the same figures as over the register files alone.

4. Results
==========

g1 (commit 0e58ed3) and g2 (commit 28047f0) ran from synthesis to the GDS,
and the grid and ir checks were signed off on each. The verdict lines of
g2 are:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 109 s
   FAIL  ir           2 of 4 items passed, 991 s
           fail pending/drop/VDD: nothing fails under the pending row pte:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row pte:ir:drop/VSS: remove the row

Its report gives the two drop items as passed:

.. code-block:: text

   drop/VDD  pass  1.2327 % (at most 3), 8.63 mV at u_estimator.u_state_freq.u_macro (104.16, 77.952)
   drop/VSS  pass  1.5703 % (at most 3), 11 mV at u_estimator.u_state_offset.u_macro (98.08, 77.184)

The shapes of each rail are counted below, as via arrays with their cuts
in parentheses. VDD and VSS have the same counts in g1 and g2.

==================================  ============  ==========  ================  ================
Shape                               r08 VDD       r08 VSS     g1, a rail        g2, a rail
==================================  ============  ==========  ================  ================
M7 wires                            19            1           258               258
M6 to M7 vias                       532 (2,128)   28 (112)    7,224 (28,896)    7,224 (28,896)
M7 to M8 vias                       133 (2,793)   7 (147)     1,806 (37,926)    3,612 (75,852)
M4 to M5 vias on a register file    11            11          11                44
M5 to M6 vias on a register file    3             3           3                 12
==================================  ============  ==========  ================  ================

The drops are compared below. The flow's own figures come from its final
report, at 0.63 V and the slow corner.

=========================  ==============  ==============  ==============
Figure                     r08             g1              g2
=========================  ==============  ==============  ==============
Sign-off drop, VDD         5.51%           3.30%           1.23%
Sign-off drop, VSS         59.7%           3.64%           1.57%
Worst instance, VDD        u_state_offset  u_state_offset  u_state_freq
Worst instance, VSS        g_window[3]     u_state_offset  u_state_offset
Flow's own drop, VDD       9.16%           4.71%           1.87%
Flow's own drop, VSS       111%            4.83%           2.35%
Router violations          0               0               0
M7 global-route usage      5.01%           1.99%           2.09%
Reserved-track faults      0               0               0
=========================  ==============  ==============  ==============

The instance names in the table are short for the macros of u_estimator
and g_window (u_estimator.u_state_offset.u_macro and so on). The
obstructions are in the final DEF of g2 (1,053 of them), and
``scripts/m7_tracks.py`` finds no block shape on a reserved track. The flow
took 5 min 10 s and 5 min 33 s in two runs of g2 from synthesis to the
GDS on 4 threads, which gave the same DEF, against 5 min 13 s for r08 on
10 threads.

The routing, drc and lvs checks were also signed off on g2:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 864 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  drc          3 of 3 items passed, 2241 s
           note: the deck ran on 68 of the die's 336 windows; --seed draws others
           note: 61216 markers lie in 12 rules that stock blocks break too, and are not judged

The grid generator warns of 227 vias that it cannot fit. 224 of them lie
where an M5 strap only clips an M4 bar at an SRAM's edge, as in r08, and
the other three where an M6 strap only clips the edge of a register file's
grid.

5. Not checked
==============

The power and timing checks were not run on g2, and the drc check
saw a fifth of the die, which may have left out the register files' own
grid. The pending rows of both drop items in ``signoff/pending`` now fail
the ir check, because nothing fails under them any more, and must be
removed.
