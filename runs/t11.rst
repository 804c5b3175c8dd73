.. ==========================================================================
.. t11.rst  Clock slew aim of 60 ps with the tree evened by skew
.. ==========================================================================

==================================================
Trial t11: slew aim of 60 ps and an evening pass
==================================================

1. Change
=========

t11 took t10 (slew aim of 60 ps) and let the layout tool even the built
tree by skew alone, in two rounds, before the SRAM clocks were hung. It
ran to the tree stage.

2. Results
==========

.. code-block:: text

   [INFO CTS-0904] Round 1 kept: skew of core_clk 50.3 ps, ...
   [INFO CTS-0904] Round 2 kept: skew of core_clk 49.7 ps, ...
   sinks 251.5 to 311.9 ps: skew 60.4 ps, insertion 311.9 ps

3. Diagnosis
============

The pass changed 676 clock cells and connections for 4.6 ps of skew by the
tree stage's estimate (65.0 to 60.4 ps), which t10 does not need, so it was
not taken further.
