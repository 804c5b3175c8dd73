.. ==========================================================================
.. t9.rst  Clock slew aim of 50 ps, tree stage only
.. ==========================================================================

==================================================
Trial t9: clock slew aim of 50 ps at the registers
==================================================

1. Change
=========

t4's full-load power fell only 0.13 mW from release 1.0's, because the
tree, not the hold buffers, held the power that r14 had saved. The tree
builder sizes its leaves for a slew of 37.5 ps at the registers at SS
(its log, LPN-0154), while sign-off allows 60 ps at TT. t9 set the aim to
50 ps and ran to the tree stage.

2. Results
==========

.. code-block:: text

   [INFO CTS-0018]     Created 1330 clock buffers.
   [INFO CTS-0901]  Latency 235.3 - 288.8 ps, skew 53.6 ps, largest slew at a register 49.8 ps, wire 26684 um
   sinks 259.1 to 328.7 ps: skew 69.6 ps, insertion 328.7 ps

3. Diagnosis
============

Only 95 buffers fewer, and 69.6 ps of skew by the tree stage's estimate.
Not taken further.
