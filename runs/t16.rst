.. ==========================================================================
.. t16.rst  Slew aim of 70 ps with branches padded to the latest
.. ==========================================================================

==================================================
Trial t16: slew aim of 70 ps, branches padded to the latest
==================================================

1. Change
=========

t16 took t12 (slew aim of 70 ps at SS), padded each core_clk branch towards
the latest of the seven branch means, and held the SRAM clocks to no more
than 50 ps ahead of the latest register. Hold margins were 13, 12 and 6 ps.
It ran from release 1.0's placed netlist to the GDS, and the sign-off
command's slack, electrical and clocks checks (``--only``) ran on it.

2. Results
==========

.. code-block:: text

   cts_repair: _017195_ mean 267.4 ps against 274.5 ps, 3 delay buffers
   sinks 273.7 to 337.0 ps: skew 63.3 ps, insertion 337.0 ps
   PASS  electrical   13 of 13 items passed, 570 s
   PASS  slack        42 of 42 items passed, 572 s
   PASS  clocks       25 of 25 items passed, 1263 s
   figures: period_ns=1.0667 setup_slack_ns=0.039575 hold_slack_ns=0.01207
   clock_targets: PASS
   idle_power: PASS full-load power is 18.155 mW, within 18.4 mW

The own checks below ran on the sign-off parasitics of that run.

==============================  ==============  ==============
Figure                          r16             t16
==============================  ==============  ==============
Tree buffers (core_clk)         1,425           1,127
Hold buffers                    1,395           1,939
Cells                           70,305          70,592
Worst setup slack (SS)          +30.8 ps        +39.6 ps
Worst hold slack (FF)           +12.7 ps        +12.1 ps
core_clk skew                   36.5 ps         69.2 ps
core_clk insertion              295.1 ps        317.9 ps
axi_clk to core_clk skew        29.5 ps         41.3 ps
Clock slew at TT (sign-off)     25.5 ps         48.4 ps
Clock group power               7.74 mW (t4)    6.07 mW
Full-load power (own, TT)       19.819 mW       18.155 mW
Idle over full load             15.87%          16.56%
==============================  ==============  ==============

3. Diagnosis
============

Every release target is met, skew with 10.8 ps to spare against 80 ps. The
widest branch is the ungated region (62 ps across its registers by the tree
stage's estimate), which padding cannot narrow. t16's recipe, with the
margin after the tree raised to 15 ps, is release 1.1 (``runs/r17.rst``).
