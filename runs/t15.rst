.. ==========================================================================
.. t15.rst  Slew aim of 60 ps with branches padded to the latest mean
.. ==========================================================================

==================================================
Trial t15: slew aim of 60 ps, branches padded to the latest
==================================================

1. Change
=========

t15 took t10, padded each core_clk branch towards the latest of the seven
branch means, and held the SRAM clocks to no more than 50 ps ahead of the
latest register, in place of 60 ps. It ran to the GDS.

2. Results
==========

.. code-block:: text

   sinks 264.7 to 309.1 ps: skew 44.4 ps, insertion 309.1 ps

==============================  ==============  ==============
Figure                          t10             t15
==============================  ==============  ==============
core_clk skew, own check        56.0 ps         42.7 ps
core_clk insertion              283.1 ps        288.5 ps
Hold buffers                    1,742           2,739
Full-load power                 18.86 mW        18.99 mW
Setup at SS, ECO's extraction   +23.9 ps        +16.1 ps
==============================  ==============  ==============

The own checks ran on the ECO's extraction.

3. Diagnosis
============

The tree met its targets with room, but the eleven padding buffers and a
thousand more hold buffers took the power up again, to about 18.8 mW at
sign-off by t4's calibration.
