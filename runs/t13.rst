.. ==========================================================================
.. t13.rst  Clock slew aim of 60 ps with BUFx4 to BUFx12f only
.. ==========================================================================

==================================================
Trial t13: slew aim of 60 ps, smaller tree buffers
==================================================

1. Change
=========

The tree's buffer power grows with the buffer's size. t13 took t10 and left
BUFx16f and BUFx24 out of the tree builder's list. It ran to the GDS.

2. Results
==========

.. code-block:: text

   [INFO CTS-0018]     Created 1611 clock buffers.
   [INFO CTS-0901]  Latency 256.3 - 280.6 ps, skew 24.3 ps, largest slew at a register 59.3 ps, wire 27904 um
   sinks 270.4 to 317.9 ps: skew 47.5 ps, insertion 317.9 ps

The layout held 1,229 hold buffers. Full-load power on the ECO's extraction
was 19.15 mW (clock group 7.02 mW).

3. Diagnosis
============

The best skew of the slew trials, but three times the buffers of t10 and
0.29 mW more power. Not taken further.
