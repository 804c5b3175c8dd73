.. ==========================================================================
.. t5.rst  SRAM clocks by arrival, first window of 10 to 45 ps
.. ==========================================================================

==================================================
Trial t5: SRAM clock lead of 10 to 45 ps
==================================================

1. Change
=========

t5 took t4 and moved each SRAM clock buffer a tree level up or down until,
at SS on the tree stage's estimate, it came 10 to 45 ps ahead of the mean
of the registers on its leaf and no more than 60 ps ahead of the latest
core_clk register. It ran from t4's placed DEF to the GDS.

2. Results
==========

Nineteen macros were inside the window where t4 had hung them. The
estimator's ``u_state_offset`` came 9 ps ahead at its first level and was
moved up one.

.. code-block:: text

   cts_repair: u_estimator.u_state_offset.u_macro at 248.7 ps, 43.2 ps ahead of its leaf, 3 levels above it
   cts_repair: latest core_clk register at 299.6 ps

``make clock-tree`` on the tree stage's DEF then read 53.0 ps of skew in
place of 37.3 ps, with that macro's pins at the early end (262.9 ps). The
repair after the tree left +19.7 ps of setup by its estimate (t4: +25.1 ps),
and the ECO's extraction read +18.0 ps at SS against t4's +26.9 ps. The
layout held 2,092 hold buffers.

3. Diagnosis
============

A tree level is worth about 35 ps here, so a lower bound of 10 ps moved a
macro that sat just under it to the far side of the window, where it set
the early end of the tree and took 35 ps from its write paths. The lower
bound went to 0 ps (trial t6). t5 was not signed off.
