.. ==========================================================================
.. e5.rst  Release 1.4, the metal-only ECO on release 1.3
.. ==========================================================================

======================================
Run e5: release 1.4
======================================

1. Change
=========

e5 is release 1.4: release 1.3's final layout (run r18) with REVISION,
0x14, in PARAMS bits 23:16, made as a metal-only ECO on spare cells (ECO
flows, sections 4 to 7). ``make final`` into an empty build folder built
release 1.3 with a final DEF, netlist and constraints equal to r18's by
SHA-256, and sign-off's slack check on it read r18's +40.963 and
+12.502 ps. ``make release-eco`` then applied the ECO, ``make signoff
SIGNOFF_ARGS=--record`` signed off release 1.4 with the own checks, and
``make handoff`` wrote and checked its views. The ECO's layout was built
at commit 48a7556. A clean clone of commit 6511e42, after the review's
fixes, rebuilt release 1.3 and the ECO into another empty build folder,
and its ECO DEF and netlist equal e5's byte for byte. The same clone,
brought to commit 0eb2a2c (a description changed in eco_spares.py) and
then to f71f64c (the Liberty and DEF readers of eco_cones.py and
eco_spares.py shared), made the ECO again each time with the same DEF and
netlist, so e5 is the layout of every later commit.

The ECO's own steps gave these lines.

.. code-block:: text

   FIGURE registers_proved 15950
   FIGURE registers_changed 3
   changed register u_regs.response_data[16]
   changed register u_regs.response_data[18]
   changed register u_regs.response_data[20]
   eco_spares: P from not _049135_ and _066704_; the field takes OAI21 and INV
   FIGURE spare_cells_used 8
   eco_spares: every register of the field proved against build/release_1.4/synth/pte.v
   spare_route: 75592 nets held as special wiring, 1430601 shapes
   [INFO DRT-0199]   Number of violations = 0.
   eco_layers: 75994 nets in build/pte/final/pte.def, 76002 in build/release_1.4/final/pte.def; 15 changed (8 new), special nets equal
   layers changed: V1 M1 V2 M2 V3 M3 M4

The router laid 207 um of wire and 232 vias on M2 to M4, with no antenna
violation on a changed net. The changed nets by layer are listed below
(``scripts/eco_layers.py``). No net outside the 15 changed, and the
special nets are equal.

======  ====  ===============================================================
Layer   Nets  Changed nets
======  ====  ===============================================================
M1, V1  15    every changed net (pin access)
V2, M2  15    every changed net
M3      15    every changed net
V3, M4  10    _049135_, _066704_, the three old data nets, the new data
              nets of bits 16 and 18, eco14_select, spare_18_low and
              spare_23_low
======  ====  ===============================================================

2. Failed attempts
==================

The first ECO of this release, with the AOI21 form and each group's
TIEHIx1 as the 1 on A2, routed clean and passed every layer item of the
frozen check, but its figures read ``cells_added=2``: the two TIEHIx1
cells, which release 1.3's netlist holds with no connection at all
(``TIEHIx1_ASAP7_75t_L spare_18_tiehi ();``), so that sign-off's netlist
view lacks them before the ECO. The OAI21 form keeps every A2 on tie-low
and wires in no TIEHI. The first frozen run also failed its layer items
M1 to M4, because the configuration listed the layers that may change,
where its layers key holds the layers listed; it now lists V4 to V9.
The trial with all eight REVISION bits is run e4.

3. Results
==========

The sign-off run gave SIGNOFF PASS, 29 passed (``runs/signoff-e5.txt``),
and recorded 18 figures under pte_eco in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 663 s
   PASS  equiv        6 of 6 items passed, 997 s
   PASS  slack        42 of 42 items passed, 2297 s
   PASS  rtl          7 of 7 items passed, 2393 s
           note: not a full proof: 825 of 49571 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4360 s
   PASS  mutants      2 of 2 items passed, 4719 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pte_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

A second run of the same views with ``--release`` (its own output
folder) gave SIGNOFF PASS, 30 passed, with the record's 20 figures
(``runs/signoff-e5-release.txt``), and the drc item drawn with ``--seed
2`` and ``--seed 3``, each in a run of its own, passed both times
(``runs/signoff-e5-drc.txt``). ``make handoff`` wrote the views, and its
check passed with the models' port slacks from 3.13 ps below to 2.38 ps
above the netlist's; the abstract's pins and size equal release 1.3's.

Every own check but the full-load power passed on the ECO's views.

.. code-block:: text

   clock_targets: PASS (insertion 277.2 ps, skew 57.6 ps, trunk 0.7 ps, enable +615.5 ps, axi/core 12.4 ps)
   m7_tracks: PASS
   vt_mix: PASS (SLVT 6.14%)
   reset_xstate: PASS, 0 of 1479 samples unknown
   scan_shift: PASS, 16 of 16 chains
   idle_power: PASS idle power is 16.26% of full load, within 18.0%
   idle_power: FAIL full-load power is 19.025 mW, above 18.4 mW
   hold_count: PASS 2495 hold buffers, within 3000
   spare_check: 8 of 8 items passed (used as listed: 8 spare cells wired in, 3 other cells' pins moved, 23 pins)

The figures against release 1.3's run r18 are listed below.

=================================  ==============  ==============
Figure                             r18 (1.3)       e5 (1.4)
=================================  ==============  ==============
Worst setup slack (sign-off)       +40.963 ps      +40.963 ps
Worst hold slack (sign-off)        +12.502 ps      +12.502 ps
Placed cells                       70,664          70,664
Standard-cell area                 11,707.7 um2    11,707.7 um2
Hold buffers                       2,495           2,495
Wire length (sign-off)             509,299 um      509,452 um
Vias (sign-off)                    718,353         718,465
Full-load power (own, TT)          19.0246 mW      19.0248 mW
Idle power (own, TT)               3.0939 mW       3.0940 mW
Power (sign-off)                   89.72 mW        89.72 mW
core_clk skew, insertion           57.6, 277.2 ps  57.6, 277.2 ps
Static IR drop, VDD and VSS        1.26%, 1.56%    1.26%, 1.56%
=================================  ==============  ==============

The eight spare cells draw 9 nW in the full-load window, whose workload
reads PARAMS only in its first microseconds, so the full-load power rises
by 0.2 uW. The worst sign-off paths are those of r18, since the new paths
keep 67.6 ps of setup and 64.3 ps of hold at their worst.

The new paths' worst slacks (``make eco-timing``, the ECO's own
extraction) are listed below.

=================  ================  ================  ================  ================
Through            func SS           func FF           shift SS          shift FF
=================  ================  ================  ================  ================
INV, NAND2 (P)     +260.2, +279.7    +634.0, +138.5    +4075.6, +279.7   +4449.4, +138.5
bit 16 cells       +81.5, +139.6     +531.4, +66.3     +3896.9, +139.6   +4346.8, +66.3
bit 18 cells       +67.6, +121.1     +533.5, +64.3     +3883.0, +121.1   +4348.8, +64.3
bit 20 cells       +86.6, +148.2     +553.5, +70.7     +3902.0, +148.2   +4368.9, +70.7
_066704_           +90.2, +235.5     +552.7, +120.5    +3905.5, +235.5   +4368.1, +120.5
=================  ================  ================  ================  ================

Each cell gives setup, then hold, in ps. _066704_ also loads the read
data of response_data[26], which keeps +90.2 ps.

4. Checks seen to fail
======================

The new checks were run on bad inputs, each of which failed (exit 1).

==========================================  ================================================
Input                                       Result
==========================================  ================================================
spare check with the edit list, on          ties: 2 faults (the listed pins still on
release 1.3's final DEF                     spare_18_low and spare_23_low); used as
                                            listed: 23 faults
spare check on e5's DEF with spare_23_inv1  ties: 2 faults (spare_23_inv1/A on _067587_,
left out of the list                        its output loaded)
spare check on e5's DEF with                used as listed: 1 fault (the D pin on
response_data[18]/D on its old net          _067547_, listed on eco14_response_data_18_d)
eco_layers.py on e5's DEF with one          1 net outside the list changed: _000902_
untouched net's wire moved
==========================================  ================================================

5. Not checked
==============

* Nothing in the flow checks the non-default spacing of the held clock
  nets against the new wires (design review, row 51). The drc item drew 68
  of the die's 336 windows.
* The default mutant draw placed no mutant in the PARAMS read; copies
  with REVISION 0x94 and 0x16 fail the bench (verification, section 1.9).
  Mutant 11 reached its time limit in the set-aside analysis and stands
  as a survivor, as it does on release 1.3's sources on this machine.
