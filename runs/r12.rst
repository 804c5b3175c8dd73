.. ==========================================================================
.. r12.rst  Signed-off layout
.. ==========================================================================

==============================
Run r12: signed-off layout
==============================

1. Change
=========

r12 is the layout of commit 8e57d2e. Against r11 only the ECO changed: it
now bars the cells that the flow bars, so its shift hold repair takes a
BUFx2 where it took an HB1xp67. The flow ran from synthesis to the GDS in
4 min 56 s on 4 threads into an empty build folder. The whole sign-off
run, made with ``--record``, took 46 minutes with four jobs, and the
project's own checks followed it (``make signoff``, 54 minutes in all).

2. Results
==========

The run ended as below; ``runs/signoff-r12.txt`` holds every verdict line
and note.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1019 s
   PASS  slack        42 of 42 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 2156 s
   PASS  mutants      2 of 2 items passed, 2779 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew misses of r11 are gone, and the other figures equal r11's to
the digits given: worst setup slack +50.3 ps, worst hold slack +17.0 ps,
IR drop 1.26% on VDD and 1.56% on VSS. The own checks gave:

==============================  ==============  ==============
Check                           Limit           r12
==============================  ==============  ==============
core_clk insertion delay        350 ps          297.1 ps
core_clk skew                   80 ps           38.2 ps
Trunk balance                   25 ps           0.3 ps
Gate enable setup slack         0 ps            +539.6 ps
axi_clk to core_clk skew        80 ps           29.9 ps
Idle power, with parasitics     18%             15.85%
SLVT share                      25%             6.29%
Reserved M7 tracks              no shape        0 faults
Scan shift                      16 chains       16 of 16
Four-state reset run            no unknown      0 of 1,479
Floorplan and chains            rules           pass
==============================  ==============  ==============

Idle power was 3.165 mW against 19.977 mW of full load, both with the
sign-off TT parasitics. The hand-off views (``make handoff``) were written
from this database: LEF, Liberty at SS, TT and FF, netlist, SPEF, both
modes' constraints and the GDS.

3. Not checked
==============

The run's own notes say what it estimates or leaves out: typical-only
SRAM views, static IR drop with the supply at every M9 pin shape, DRC on
68 of 336 windows, and 833 rtl compare points resting on random cycles.
