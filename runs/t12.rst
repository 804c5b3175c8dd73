.. ==========================================================================
.. t12.rst  Clock slew aim of 70 ps, to the GDS
.. ==========================================================================

==================================================
Trial t12: clock slew aim of 70 ps at the registers
==================================================

1. Change
=========

t12 set the slew aim of t10 to 70 ps at SS, which the kit's SS-to-TT slew
ratio of about 1.3 puts near 54 ps at TT, under sign-off's 60 ps. It ran
to the GDS.

2. Results
==========

.. code-block:: text

   [INFO CTS-0018]     Created 1127 clock buffers.
   [INFO CTS-0901]  Latency 228.1 - 291.8 ps, skew 63.7 ps, largest slew at a register 67.4 ps, wire 26067 um
   sinks 250.9 to 328.4 ps: skew 77.5 ps, insertion 328.4 ps

Full-load power on the ECO's extraction was 18.26 mW (clock group 6.11 mW).
The holdover region came 20 to 30 ps ahead of the others (leaf gate
``clockgate$_216`` at 250.9 ps, region mean 273.6 ps against about 300 ps
elsewhere), and the filter's ``g_window[7]`` leaf gates came last (328.4 ps).

3. Diagnosis
============

The builder made more buffers than at 60 ps, but smaller ones, and the
lowest power so far, with 77.5 ps of skew by the tree stage's estimate. The
regions came out at different depths, which the post-tree padding, then
applied to the ungated branch alone, did not correct (trial t14).
